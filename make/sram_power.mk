# SRAM power by counted accesses

# Sign-off weighs each state of an SRAM port's enables by the product of their duties, although the
# bank wrapper drives both enables of a port from one signal, so an access is priced at about p^2 of
# the cycles in place of p. This check counts, for every macro and port, the clock edges in each
# state of the enables on sign-off's own workload, prices them with the typical Liberty and writes
# the configuration's power with the counted SRAMs in place of sign-off's SRAM rows.
#
# The count runs the workload test on the configuration's routed netlist in Verilator, with the
# version, options and seed of sign-off's activity run, so that its DONE and RESULT lines equal
# those of sign-off's activity/run.log, which the check requires. The testbench draws its random
# numbers from one state that concurrent processes share, so another scheduler runs another
# workload (tools/README.rst).
CONFIG ?= a0
SRAM_FLOW_DIR ?= $(call config_flow,$(CONFIG))
SIGNOFF_RUN_DIR ?= build/signoff/$(call config_name,$(CONFIG))
# Checkout whose design file, testbench and SRAM model the count runs (a release's, for example)
SRAM_CHECKOUT ?= .
SRAM_DESIGN ?= $(SRAM_CHECKOUT)/$(call config_design,$(CONFIG))
SRAM_COUNT_DIR ?= $(SRAM_FLOW_DIR)/sram_count
SRAM_REPORT_DIR ?= $(SRAM_FLOW_DIR)/reports
SRAM_CELLS ?= $(SCAN_DIR)/cells.v
# The configuration's macro, its model and its typical Liberty
SRAM_COUNT_CELL = $(call config_sram,$(CONFIG))
SRAM_COUNT_MODEL = $(sram_model_$(call config_memory,$(CONFIG)))
SRAM_COUNT_LIB = $(SRAM_KIT)/lib/$(SRAM_COUNT_CELL)_typ_1p20V_25C.lib

ifneq ($(filter sram-power sram-power-selftest ir-drop-counted,$(MAKECMDGOALS)),)
ifeq ($(filter $(CONFIG),$(filter-out $(UNSIGNED_CONFIGS),$(CONFIGS))),)
$(error CONFIG is one of $(filter-out $(UNSIGNED_CONFIGS),$(CONFIGS)), not '$(CONFIG)')
endif
SRAM_PERIOD_NS := $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(SRAM_DESIGN) 2>/dev/null)
SRAM_BENCH := $(addprefix $(SRAM_CHECKOUT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(SRAM_DESIGN) 2>/dev/null))
ifeq ($(SRAM_PERIOD_NS),)
$(error no clock period in $(SRAM_DESIGN))
endif
ifeq ($(strip $(SRAM_BENCH)),)
$(error no bench files in $(SRAM_DESIGN))
endif
endif

SRAM_COUNT_SOURCES = $(SRAM_CELLS) tests/scan/clock_gate_cells.v $(SRAM_CHECKOUT)/$(SRAM_COUNT_MODEL) \
  $(SRAM_FLOW_DIR)/final.v $(SRAM_BENCH) tests/sram_count/sram_access_counter.sv $(SRAM_COUNT_DIR)/bind.sv
VERILATOR_OPTIONS := --binary --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# Bind the counter into every instance of the configuration's macro
$(SRAM_COUNT_DIR)/bind.sv: FORCE
	@mkdir -p $(@D)
	@echo "bind $(SRAM_COUNT_CELL) sram_access_counter sram_access_counter (.*);" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build the bench with the counter bound into every macro
$(SRAM_COUNT_DIR)/obj/bench: $(SRAM_COUNT_SOURCES)
	@test -f $(SRAM_FLOW_DIR)/final.v || { echo "FAIL: no $(SRAM_FLOW_DIR)/final.v"; exit 1; }
	@echo "== SRAM count of $(CONFIG): build on $(SRAM_FLOW_DIR)/final.v"
	@mkdir -p $(SRAM_COUNT_DIR)
	verilator $(VERILATOR_OPTIONS) --top-module harq_tb --Mdir $(SRAM_COUNT_DIR)/obj -o bench -j $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(addprefix -I,$(sort $(dir $(SRAM_BENCH)))) $(SRAM_COUNT_SOURCES) \
	  > $(SRAM_COUNT_DIR)/build.log 2>&1 || { grep -v "^%Warning\|^ " $(SRAM_COUNT_DIR)/build.log | tail -20; rm -f $@; exit 1; }

# Run the workload from the checkout, as sign-off does, since the bench reads tests/cases there
$(SRAM_COUNT_DIR)/counts.log: $(SRAM_COUNT_DIR)/obj/bench $(SRAM_DESIGN)
	@echo "== SRAM count of $(CONFIG): workload at clk_core $(SRAM_PERIOD_NS) ns"
	(cd $(SRAM_CHECKOUT) && exec timeout 600 $(abspath $<) +verilator+seed+1 +test=workload +period_ns=$(SRAM_PERIOD_NS)) \
	  > $@.part 2>&1; status=$$?; grep "^DONE\|^RESULT\|^BENCH" $@.part; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $@.part && grep -q "^SRAM_COUNT " $@.part \
	    || { echo "FAIL: the workload did not pass with its counts, log in $@.part"; exit 1; }
	mv $@.part $@

sram-power: $(SRAM_COUNT_DIR)/counts.log scripts/sram_power.py
	@mkdir -p $(SRAM_REPORT_DIR)
	python3 scripts/sram_power.py --name $(CONFIG) --cell $(SRAM_COUNT_CELL) --counts $< --liberty $(SRAM_COUNT_LIB) \
	  --netlist $(SRAM_FLOW_DIR)/final.v --signoff $(SIGNOFF_RUN_DIR) \
	  --report $(SRAM_REPORT_DIR)/sram_power.txt --table $(SRAM_REPORT_DIR)/sram_power.tsv

# Each signed-off configuration, after its sign-off run
define sram_power_rules
sram-power-$(1): signoff-run-$(1)
	$(MAKE) --no-print-directory sram-power CONFIG=$(1)

.PHONY: sram-power-$(1)
endef
$(foreach config,$(filter-out $(UNSIGNED_CONFIGS),$(CONFIGS)),$(eval $(call sram_power_rules,$(config))))

# The check on edited copies of A0's inputs: each must fail, the unedited copy must pass
SRAM_CASES_DIR ?= build/sram_power_cases
sram-power-selftest: $(SRAM_COUNT_DIR)/counts.log scripts/sram_power.py scripts/sram_power_cases.py
	python3 scripts/sram_power_cases.py tests/cases/sram_power_edits.txt $(SRAM_CASES_DIR) --cell $(SRAM_COUNT_CELL) \
	  --counts $< --liberty $(SRAM_COUNT_LIB) --netlist $(SRAM_FLOW_DIR)/final.v --signoff $(SIGNOFF_RUN_DIR)

# Static IR drop of the hand-off at the counted SRAM power: sign-off's activity on every pin, and
# each macro's enables set so that the timer prices the macro at its counted power.
IR_HANDOFF_DIR ?= build/handoff/$(if $(filter a0 eco1 a1 lp,$(CONFIG)),$(CONFIG),$(CONFIG)/signed)
ir-drop-counted:
	@for file in $(SRAM_REPORT_DIR)/sram_power.tsv $(SRAM_FLOW_DIR)/final.def $(IR_HANDOFF_DIR)/$(TOP)_func.sdc; do \
	  test -f $$file || { echo "FAIL: no $$file (make sram-power and the hand-off come first)"; exit 1; }; \
	done
	@mkdir -p $(SRAM_COUNT_DIR)
	@echo "== IR drop of $(CONFIG) at the counted SRAM power"
	$(call config_views,$(CONFIG)) CHECK_DEF=$(SRAM_FLOW_DIR)/final.def IR_SDC=$(IR_HANDOFF_DIR)/$(TOP)_func.sdc IR_REPORT=$(SRAM_REPORT_DIR)/ir_drop_counted.txt \
	  IR_ACTIVITY=$(SIGNOFF_RUN_DIR)/activity/activity.tcl IR_SRAM_POWER=$(SRAM_REPORT_DIR)/sram_power.tsv \
	  openroad -no_splash -threads $(THREADS) -exit scripts/check_ir_drop.tcl > $(SRAM_COUNT_DIR)/ir_drop_counted.log 2>&1; \
	  status=$$?; grep "^FAIL\|^VDD\|^VSS\|^macro\|^design\|check_ir_drop" $(SRAM_COUNT_DIR)/ir_drop_counted.log; exit $$status

.PHONY: sram-power sram-power-selftest ir-drop-counted
