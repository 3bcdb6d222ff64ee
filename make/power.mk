# Power estimate of a layout stage on the workload

# The workload runs on the stage's own netlist in the simulator (tools/power_sim.mk), and the
# timer prices its activity at the typical corner with the stage's wires: a placement estimate
# behind the clock trees, the global routes at 11_route_global and a typical extraction of the
# routed layout. The layout tool writes an earlier stage's netlist, DEF and wire estimate from
# its database, which holds the global routes. OpenROAD prices every stage from DEF, since the
# layout tool's own power report put the sequential cells of 10_tree_repair 4.5 mW lower than
# OpenROAD on the same stage (run power-estimate-1).
POWER_STAGE ?= final
power_parasitics_9_clock_tree := placement
power_parasitics_10_tree_repair := placement
power_parasitics_11_route_global := global_routing
power_parasitics_final := extraction
POWER_PARASITICS := $(power_parasitics_$(POWER_STAGE))
POWER_DIR := $(FLOW_DIR)/power/$(POWER_STAGE)
POWER_TABLE := $(FLOW_DIR)/reports/power_$(POWER_STAGE).tsv
POWER_SUMMARY := $(FLOW_DIR)/reports/power_$(POWER_STAGE)_summary.tsv

ifeq ($(POWER_STAGE),final)
POWER_LAYOUT := $(FLOW_DIR)/final.def
else
POWER_LAYOUT := $(POWER_DIR)/stage.def
endif

# Workload of the design file, at its first clock's period
POWER_DESIGN ?= $(if $(filter g125,$(GRADE)),design_g125.json,$(DESIGN_FILE))
POWER_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(POWER_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
POWER_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(POWER_DESIGN)"))["bench"]["files"]))' 2>/dev/null)

ifneq ($(filter power-estimate,$(MAKECMDGOALS)),)
ifeq ($(POWER_PARASITICS),)
$(error POWER_STAGE is 9_clock_tree, 10_tree_repair, 11_route_global or final, not '$(POWER_STAGE)')
endif
ifeq ($(POWER_PERIOD_NS)$(POWER_BENCH),)
$(error no clock period or bench files in $(POWER_DESIGN))
endif
endif

include tools/power_sim.mk

# Views of the stage
# The netlist is replaced only when its text changes, so the workload runs again on a new netlist
# alone, and no layout target is ever a prerequisite here.
$(POWER_DIR)/netlist.v: FORCE
	@mkdir -p $(POWER_DIR)
ifeq ($(POWER_STAGE),final)
	@test -f $(FLOW_DIR)/final.v -a -f $(FLOW_DIR)/final.def || { echo "FAIL: no $(FLOW_DIR)/final.v or final.def"; exit 1; }
	@cp $(FLOW_DIR)/final.v $@.new
else
	@test -f $(FLOW_DIR)/$(POWER_STAGE).odb || { echo "FAIL: no $(FLOW_DIR)/$(POWER_STAGE).odb"; exit 1; }
	@STAGE_DB=$(FLOW_DIR)/$(POWER_STAGE).odb STAGE_NETLIST=$@.new STAGE_DEF=$(POWER_DIR)/stage.def \
	  STAGE_SPEF=$(POWER_DIR)/typ.spef STAGE_PARASITICS=$(POWER_PARASITICS) \
	  $(RUN_LAYOUT) scripts/power_stage.tcl > $(POWER_DIR)/stage.log 2>&1 && grep -q "^power_stage: wrote" $(POWER_DIR)/stage.log \
	  || { grep -v "^\[INFO" $(POWER_DIR)/stage.log | tail -5; rm -f $@.new; exit 1; }
endif
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "netlist of $(POWER_STAGE) in $@"; fi

# Activity under the layout's names
$(POWER_DIR)/layout.saif $(POWER_DIR)/slashed.tcl &: $(POWER_DIR)/workload.saif scripts/power_saif.py
	python3 scripts/power_saif.py $< harq_tb.dut $(POWER_DIR)/layout.saif $(POWER_DIR)/slashed.tcl

# Price the activity; the table and summary are removed again when the estimate fails
power-estimate: $(POWER_DIR)/layout.saif $(POWER_DIR)/slashed.tcl
	@echo "== power estimate of $(POWER_STAGE) ($(POWER_PARASITICS))"
	@mkdir -p $(FLOW_DIR)/reports
	@POWER_STAGE=$(POWER_STAGE) POWER_LAYOUT=$(POWER_LAYOUT) POWER_PARASITICS=$(POWER_PARASITICS) \
	  POWER_SDC=$(CONSTRAINT_DIR)/func.sdc POWER_SAIF=$(POWER_DIR)/layout.saif POWER_SLASHED=$(POWER_DIR)/slashed.tcl \
	  POWER_SPEF=$(POWER_DIR)/typ.spef POWER_UNANNOTATED=$(POWER_DIR)/unannotated.txt \
	  POWER_TABLE=$(POWER_TABLE) POWER_SUMMARY=$(POWER_SUMMARY) \
	  openroad -no_splash -threads $(THREADS) -exit scripts/power_estimate.tcl > $(POWER_DIR)/estimate.log 2>&1; \
	  status=$$?; grep -v "^\[\|^$$" $(POWER_DIR)/estimate.log | tail -20; \
	  if grep -q "STA-1648\|STA-0169" $(POWER_DIR)/estimate.log; then echo "FAIL: names of the SPEF or SAIF not found"; status=1; fi; \
	  test $$status -eq 0 && grep -q "^power_estimate: PASS" $(POWER_DIR)/estimate.log \
	    || { echo "power estimate of $(POWER_STAGE) failed, log in $(POWER_DIR)/estimate.log"; rm -f $(POWER_TABLE) $(POWER_SUMMARY); exit 1; }
	@if [ -f scripts/power_classes.py ]; then python3 scripts/power_classes.py show $(POWER_TABLE) | tee $(FLOW_DIR)/reports/power_$(POWER_STAGE)_classes.txt; fi

.PHONY: power-estimate
