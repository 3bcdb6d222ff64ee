# Hand-off views of each revision

# Each revision is handed off from its own routed database into a folder of its own. The hand-off
# never lays out a revision. It takes the database as it finds it and redoes every view when the
# database's content changes.
HANDOFF_ROOT ?= build/handoff
HANDOFF_REVISIONS := a0 eco1 a1
HANDOFF_FLOW_a0 ?= build/flow
HANDOFF_FLOW_eco1 ?= build/eco1/flow
HANDOFF_FLOW_a1 ?= build/a1/flow
# The compact derivative's views are made under the signed-off cell name in signed/, then
# renamed to its own cell name for the chip.
HANDOFF_FLOW_compact-signed ?= build/compact/flow
COMPACT_CELL := harq_combiner_compact
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Final timing runs of each revision's flow, and the database files that they and the views need
HANDOFF_TIMING_RUNS_a0 := func_slow func_fast shift_slow shift_fast
HANDOFF_TIMING_RUNS_eco1 := $(foreach mode,$(HANDOFF_MODES),$(mode)_slow $(mode)_typ $(mode)_fast)
HANDOFF_TIMING_RUNS_a1 := $(HANDOFF_TIMING_RUNS_eco1)
HANDOFF_TIMING_RUNS_compact-signed := $(HANDOFF_TIMING_RUNS_a0)
handoff_database = final.odb final.def final.v final.gds $(sort $(foreach run,$(1),final_$(lastword $(subst _, ,$(run))).spef)) \
  $(patsubst %,logs/final_timing_%.log,$(1))

# Worst slack of the stand-alone SDC may differ from the flow's final timing by 1% of the core period.
HANDOFF_SDC_TOLERANCE := 0.094

handoff_views = $(addprefix $(1)/$(TOP),.gds .lef .v _power.v $(HANDOFF_MODES:%=_%.sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

# Rules of one revision: $(1) its name, $(2) its flow folder, $(3) its hand-off folder
define handoff_rules
# Refuse a GDS, SPEF or timing log older than the layout, since they must all come from one run.
$(3)/work/database.stamp: FORCE
	@for file in $(addprefix $(2)/,$(call handoff_database,$(HANDOFF_TIMING_RUNS_$(1)))); do \
	  test -f $$$$file || { echo "FAIL: no $$$$file, so revision $(1) is not laid out"; exit 1; }; \
	done
	@for file in $(addprefix $(2)/,$(filter-out final.odb final.def final.v,$(call handoff_database,$(HANDOFF_TIMING_RUNS_$(1))))); do \
	  for layout in $(2)/final.odb $(2)/final.def $(2)/final.v; do \
	    test $$$$file -nt $$$$layout || { echo "FAIL: $$$$file is older than $$$$layout, so it may come from another layout; time the revision again"; exit 1; }; \
	  done; \
	done
	@mkdir -p $(3)/work $(3)/logs $(3)/reports
	$$(call stamp,$(addprefix $(2)/,$(call handoff_database,$(HANDOFF_TIMING_RUNS_$(1)))),$(1))

$(3)/$(TOP).gds: $(3)/work/database.stamp
	cp $(2)/final.gds $$@

$(3)/$(TOP).lef $(3)/$(TOP).v $(3)/$(TOP)_power.v &: $(3)/work/database.stamp flow/handoff_abstract.tcl
	@echo "== $(1): abstract and netlists"
	FLOW_DIR=$(2) HANDOFF_DIR=$(3) $$(RUN_LAYOUT) flow/handoff_abstract.tcl > $(3)/logs/abstract.log 2>&1 \
	  || { tail -20 $(3)/logs/abstract.log; rm -f $(3)/$(TOP).lef $(3)/$(TOP).v $(3)/$(TOP)_power.v; exit 1; }

$(HANDOFF_CORNERS:%=$(3)/$(TOP)_%.spef) &: $(3)/work/database.stamp flow/handoff_parasitics.tcl
	@echo "== $(1): parasitics"
	FLOW_DIR=$(2) HANDOFF_DIR=$(3) $$(RUN_LAYOUT) flow/handoff_parasitics.tcl > $(3)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(3)/logs/parasitics.log; rm -f $(HANDOFF_CORNERS:%=$(3)/$(TOP)_%.spef); exit 1; }

# Stand-alone SDC of each mode, with the port budgets' reference registers resolved on the routed block
$(3)/$(TOP)_%.sdc: constraints/%.sdc constraints/common.sdc $(HANDOFF_CORNERS:%=$(3)/$(TOP)_%.spef) flow/handoff_constraints.tcl
	@echo "== $(1): $$* constraints"
	FLOW_DIR=$(2) HANDOFF_DIR=$(3) HANDOFF_MODE=$$* $$(RUN_LAYOUT) flow/handoff_constraints.tcl > $(3)/logs/constraints_$$*.log 2>&1 \
	  || { tail -20 $(3)/logs/constraints_$$*.log; rm -f $$@; exit 1; }
	@grep " reference " $(3)/logs/constraints_$$*.log

# Timing views take no port driving cell. write_timing_model would count it into every arc, and
# the chip's own cells drive these ports.
$(3)/work/func_model.sdc: $(3)/$(TOP)_func.sdc
	grep -v '^set_driving_cell' $$< > $$@
	@! grep -n 'set_driving_cell' $$@ || { echo "FAIL: $$@ still drives the ports"; rm -f $$@; exit 1; }

# One session a corner, with only that corner's Liberty loaded
$(3)/$(TOP)_%.lib: $(3)/$(TOP)_%.spef $(3)/work/func_model.sdc flow/handoff_timing.tcl
	@echo "== $(1): timing view, $$* corner"
	FLOW_DIR=$(2) HANDOFF_DIR=$(3) HANDOFF_CORNER=$$* HANDOFF_SDC=$(3)/work/func_model.sdc \
	  $$(RUN_LAYOUT) flow/handoff_timing.tcl > $(3)/logs/timing_$$*.log 2>&1 \
	  || { tail -20 $(3)/logs/timing_$$*.log; rm -f $$@; exit 1; }
	@grep "WNS" $(3)/logs/timing_$$*.log

# Static IR drop of each rail at the typical corner
$(3)/reports/ir_drop.txt: $(3)/work/database.stamp $(3)/$(TOP)_func.sdc scripts/check_ir_drop.tcl
	@echo "== $(1): IR drop"
	CHECK_DEF=$(2)/final.def IR_SDC=$(3)/$(TOP)_func.sdc IR_REPORT=$$@ \
	  openroad -no_splash -threads $(THREADS) -exit scripts/check_ir_drop.tcl > $(3)/logs/ir_drop.log 2>&1 \
	  || { tail -20 $(3)/logs/ir_drop.log; rm -f $$@; exit 1; }
	@cat $$@

# Time each stand-alone SDC in a session of its own, from the netlist and the flow's SPEF, against
# the flow's final timing of the same mode and corner.
$(3)/reports/sdc_check.txt: $(3)/work/database.stamp $(HANDOFF_MODES:%=$(3)/$(TOP)_%.sdc) scripts/check_handoff_sdc.tcl
	@echo "== $(1): stand-alone SDC against the final timing"
	@rm -f $$@ $$@.part; for run in $(HANDOFF_TIMING_RUNS_$(1)); do \
	  mode=$$$${run%_*}; corner=$$$${run#*_}; log=$(3)/logs/sdc_check_$$$$run.log; \
	  CHECK_TOP=$(TOP) CHECK_MODE=$$$$mode CHECK_CORNER=$$$$corner CHECK_SDC=$(3)/$(TOP)_$$$$mode.sdc \
	  CHECK_NETLIST=$(2)/final.v CHECK_SPEF=$(2)/final_$$$$corner.spef CHECK_FLOW_LOG=$(2)/logs/final_timing_$$$$run.log \
	  CHECK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) CHECK_REPORT=$(3)/reports/timing_$$$$run.txt \
	    sta -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl > $$$$log 2>&1; status=$$$$?; \
	  grep -h "^FAIL\|^Warning\|^Error\|^check_handoff_sdc" $$$$log | tee -a $$@.part; \
	  test $$$$status -eq 0 || { rm -f $$@.part; exit 1; }; \
	done; mv $$@.part $$@

handoff-$(1): $(call handoff_views,$(3)) $(3)/reports/ir_drop.txt $(3)/reports/sdc_check.txt scripts/check_handoff.tcl
	tclsh scripts/check_handoff.tcl $(TOP) $(2)/final.def $(call handoff_views,$(3))
endef
$(foreach revision,$(HANDOFF_REVISIONS), \
  $(eval $(call handoff_rules,$(revision),$(HANDOFF_FLOW_$(revision)),$(HANDOFF_ROOT)/$(revision))))
$(eval $(call handoff_rules,compact-signed,$(HANDOFF_FLOW_compact-signed),$(HANDOFF_ROOT)/compact/signed))

# The compact derivative under its own cell name
# Each view of signed/ is renamed from the signed-off cell name to the derivative's: the GDS top
# cell by the layout viewer, the LEF macro, Liberty cell and library, netlist module, SPEF design
# and SDC design by name. The renamed GDS must equal the signed-off one on every layer, and the
# view check then reads every name.
COMPACT_HANDOFF := $(HANDOFF_ROOT)/compact
COMPACT_SIGNED := $(COMPACT_HANDOFF)/signed
compact_views = $(patsubst $(COMPACT_SIGNED)/$(TOP)%,$(COMPACT_HANDOFF)/$(COMPACT_CELL)%,$(call handoff_views,$(COMPACT_SIGNED)))

$(COMPACT_HANDOFF)/$(COMPACT_CELL).gds: $(COMPACT_SIGNED)/$(TOP).gds scripts/rename_gds.py
	klayout -zz -r scripts/rename_gds.py -rd input=$< -rd output=$@ -rd old=$(TOP) -rd new=$(COMPACT_CELL) \
	  > $(COMPACT_HANDOFF)/logs/rename_gds.log 2>&1 || { cat $(COMPACT_HANDOFF)/logs/rename_gds.log; rm -f $@; exit 1; }
	@cat $(COMPACT_HANDOFF)/logs/rename_gds.log

$(COMPACT_HANDOFF)/$(COMPACT_CELL)%: $(COMPACT_SIGNED)/$(TOP)% scripts/rename_views.py
	python3 scripts/rename_views.py $< $@ $(TOP) $(COMPACT_CELL)

$(COMPACT_HANDOFF)/reports/gds_layers.txt: $(COMPACT_SIGNED)/$(TOP).gds $(COMPACT_HANDOFF)/$(COMPACT_CELL).gds scripts/compare_layers.py
	@echo "== renamed GDS against the signed-off GDS, every layer"
	@mkdir -p $(@D)
	klayout -b -r scripts/compare_layers.py -rd old=$(COMPACT_SIGNED)/$(TOP).gds -rd new=$(COMPACT_HANDOFF)/$(COMPACT_CELL).gds \
	  -rd top=$(TOP) -rd new_top=$(COMPACT_CELL) -rd allow=none -rd layer_props=$(LAYER_PROPS) -rd threads=$(THREADS) \
	  > $@.part 2>&1; status=$$?; cat $@.part; test $$status -eq 0 && grep -q "^compare_layers: PASS" $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

# The renamed stand-alone SDC, timed in a fresh session on the renamed netlist, against the flow's
# final timing. That timing read the flow's own SPEF, whose capacitance is not scaled by corner as
# the hand-off SPEF's is (C_UNIT), so the check reads a renamed copy of the flow's SPEF.
COMPACT_FLOW_SPEFS := $(sort $(foreach run,$(HANDOFF_TIMING_RUNS_compact-signed),$(COMPACT_HANDOFF)/work/final_$(lastword $(subst _, ,$(run))).spef))
$(COMPACT_HANDOFF)/work/final_%.spef: $(HANDOFF_FLOW_compact-signed)/final_%.spef scripts/rename_views.py
	@mkdir -p $(@D)
	python3 scripts/rename_views.py $< $@ $(TOP) $(COMPACT_CELL)

$(COMPACT_HANDOFF)/reports/sdc_check.txt: $(call compact_views) $(COMPACT_FLOW_SPEFS) scripts/check_handoff_sdc.tcl
	@echo "== compact: renamed stand-alone SDC against the final timing"
	@mkdir -p $(@D) $(COMPACT_HANDOFF)/logs && rm -f $@ $@.part; for run in $(HANDOFF_TIMING_RUNS_compact-signed); do \
	  mode=$${run%_*}; corner=$${run#*_}; log=$(COMPACT_HANDOFF)/logs/sdc_check_$$run.log; \
	  CHECK_TOP=$(COMPACT_CELL) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SDC=$(COMPACT_HANDOFF)/$(COMPACT_CELL)_$$mode.sdc \
	  CHECK_NETLIST=$(COMPACT_HANDOFF)/$(COMPACT_CELL).v CHECK_SPEF=$(COMPACT_HANDOFF)/work/final_$$corner.spef \
	  CHECK_FLOW_LOG=$(HANDOFF_FLOW_compact-signed)/logs/final_timing_$$run.log \
	  CHECK_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) CHECK_REPORT=$(COMPACT_HANDOFF)/reports/timing_$$run.txt \
	    sta -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl > $$log 2>&1; status=$$?; \
	  grep -h "^FAIL\|^Warning\|^Error\|^check_handoff_sdc" $$log | tee -a $@.part; \
	  test $$status -eq 0 || { rm -f $@.part; exit 1; }; \
	done; mv $@.part $@

handoff-compact: handoff-compact-signed $(call compact_views) $(COMPACT_HANDOFF)/reports/gds_layers.txt \
  $(COMPACT_HANDOFF)/reports/sdc_check.txt scripts/check_handoff.tcl scripts/check_gds_name.py
	@mkdir -p $(COMPACT_HANDOFF)/reports
	cp $(COMPACT_SIGNED)/reports/ir_drop.txt $(COMPACT_HANDOFF)/reports/
	tclsh scripts/check_handoff.tcl $(COMPACT_CELL) $(HANDOFF_FLOW_compact-signed)/final.def $(call compact_views)
	klayout -zz -r scripts/check_gds_name.py -rd gds=$(COMPACT_HANDOFF)/$(COMPACT_CELL).gds -rd top=$(COMPACT_CELL) -rd old=$(TOP)

$(COMPACT_HANDOFF)/logs:
	mkdir -p $@
$(call compact_views): | $(COMPACT_HANDOFF)/logs

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS) compact)

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS) compact compact-signed)
