# harq_combiner build

TOP := harq_combiner
THREADS ?= 4

# Outline: A0's (the default) or the compact derivative's. The one variable selects the outline's
# settings in the flow (flow/settings.tcl) and the folder that its layout and revisions build in.
OUTLINE ?= a0
outline_root_a0 := build
outline_root_compact := build/compact
# Speed grade: the base grade at 106 MHz (the default) or g125, A0's design at 125 MHz on A0's
# outline and pins. The one variable selects the grade's settings in the flow (flow/settings.tcl),
# its constraints and the folder that it builds in.
GRADE ?= base
grade_root_base := $(outline_root_$(OUTLINE))
grade_root_g125 := $(if $(filter a0,$(OUTLINE)),build/g125)
# Power: the base layout (the default) or lp, A0's design laid out again for power on A0's outline,
# pins and macros. The one variable selects lp's settings in the flow (flow/settings.tcl), the clock
# gating of its synthesis and the folder that it builds in.
POWER ?= base
power_root_base := $(grade_root_$(GRADE))
power_root_lp := $(if $(filter a0,$(OUTLINE)),$(if $(filter base,$(GRADE)),build/lp))
# Memory: A0's eight 1024-word SRAMs (the default) or m512, A0's design with each bank built from
# two 512-word SRAMs (rtl/m512/harq_sram_bank.sv), on an outline of its own with lp's power
# settings. The one variable selects the derivative's design file, macro, settings and folder.
MEMORY ?= base
ifeq ($(MEMORY),m512)
override POWER := lp
endif
memory_root_base := $(power_root_$(POWER))
memory_root_m512 := $(if $(filter a0,$(OUTLINE)),$(if $(filter base,$(GRADE)),build/m512))
BUILD_ROOT := $(memory_root_$(MEMORY))
ifeq ($(BUILD_ROOT),)
$(error OUTLINE is a0 or compact, GRADE base or g125, POWER base or lp and MEMORY base or m512 (g125, lp and m512 on outline a0 only, g125 with no other), not '$(OUTLINE)', '$(GRADE)', '$(POWER)' and '$(MEMORY)')
endif
FLOW_DIR ?= $(BUILD_ROOT)/flow
ifneq ($(patsubst $(BUILD_ROOT)/%,,$(FLOW_DIR))$(if $(filter build,$(BUILD_ROOT)),$(filter build/compact/% build/g125/% build/lp/% build/m512/%,$(FLOW_DIR))),)
$(error FLOW_DIR $(FLOW_DIR) lies outside the folder of outline $(OUTLINE), grade $(GRADE), power $(POWER) and memory $(MEMORY))
endif
export THREADS FLOW_DIR TOP OUTLINE GRADE POWER MEMORY

# Design sources as the RTL lists them
design_file_base := design.json
design_file_m512 := design_m512.json
DESIGN_FILE := $(design_file_$(MEMORY))
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null || sed 's/\#.*//' rtl/files.f)

# Kit views
# Cells and technology come from the flow platform's copy of the kit, which the sign-off reads
# too (its generated via rules differ from the kit's own LEF); the SRAM comes from the kit.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram_base := RM_IHPSG13_2P_1024x32_c2_bm_bist
sram_m512 := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM := $(sram_$(MEMORY))
sram_model_base := tb/sram_model.sv
sram_model_m512 := tb/m512/sram_model.sv
SRAM_MODEL := $(sram_model_$(MEMORY))
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export STD_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(SRAM_KIT)/lef/$(SRAM).lef
export STD_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(SRAM_KIT)/lib/$(SRAM)_slow_1p08V_125C.lib
export STD_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST := $(SRAM_KIT)/lib/$(SRAM)_fast_1p32V_m55C.lib
export RC_SETTINGS := $(PLATFORM)/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(STD_LEF) $(SRAM_LEF) $(STD_LIB_SLOW) $(SRAM_LIB_SLOW) $(RC_SETTINGS)
export STD_LIB_TYP := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export SRAM_LIB_TYP := $(SRAM_KIT)/lib/$(SRAM)_typ_1p20V_25C.lib
export RCX_RULES := $(PLATFORM)/rcx_patterns.rules
LATE_VIEWS := $(STD_LIB_FAST) $(SRAM_LIB_FAST) $(RCX_RULES)
GDS_TECH := $(PLATFORM)/sg13g2.lyt
CELL_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_KIT)/gds/$(SRAM).gds

# Constraints
# A grade's constraints are A0's, written again by scripts/grade_views.py with the grade's period.
constraints_base := constraints
constraints_g125 := constraints/g125
export CONSTRAINT_DIR := $(constraints_$(GRADE))
export FLOW_SDC := $(CONSTRAINT_DIR)/flow.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
SDC_FILES := $(wildcard $(CONSTRAINT_DIR)/*.sdc)

.PHONY: all place route handoff check-floorplan-bars congestion-map clocks-report clocks-crosscheck ir-drop layout-images ci-flow ci-constraints check-floorplan equiv early clean FORCE
all: place

include tools/flow.mk
include tools/xcheck.mk
include tools/scan_sim.mk
include tools/bank_tb.mk
include make/configs.mk
include make/revisions.mk
include make/signoff.mk
include make/eco.mk
include make/compare.mk
include make/budget.mk
include make/power.mk
include make/sram_power.mk

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone on new
# content and never on a touched date alone.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { cat $(1); echo "$(2)"; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; echo "== inputs of $(@F) changed"; fi
endef

FLOW_COMMON := flow/setup.tcl flow/settings.tcl
# A0's pins, which a grade and the low-power layout take over
PIN_TABLE := $(if $(filter-out base,$(GRADE) $(POWER) $(MEMORY)),flow/pins_a0.csv)

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_FILES) tools/synth.tcl $(SDC_FILES) $(KIT_VIEWS),$(TOOL_VERSIONS) $(THREADS)$(if $(filter-out base,$(POWER)), $(POWER))$(if $(filter-out base,$(MEMORY)), $(MEMORY)))

# Layout stages, each from the database of the one before
# A stage is redone when its stamp changes, and each stamp holds the one before it, so the database
# before it is an order-only prerequisite: a database written again with the same content by a
# make beside this one (make signoff runs several on one folder) does not redo the stages after it.
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/synth.stamp FORCE
	$(call stamp,$< flow/floorplan.tcl $(wildcard tools/hooks/floorplan.tcl) $(FLOW_COMMON) $(SDC_FILES) $(PIN_TABLE),$(OUTLINE)$(if $(filter-out base,$(GRADE)), $(GRADE))$(if $(filter-out base,$(POWER)), $(POWER))$(if $(filter-out base,$(MEMORY)), $(MEMORY)))
$(FLOW_DIR)/3_scan_swap.stamp: $(FLOW_DIR)/2_floorplan.stamp FORCE
	$(call stamp,$< flow/scan_swap.tcl $(wildcard tools/hooks/scan_swap.tcl) $(FLOW_COMMON))
$(FLOW_DIR)/4_power_grid.stamp: $(FLOW_DIR)/3_scan_swap.stamp FORCE
	$(call stamp,$< flow/power_grid.tcl $(wildcard tools/hooks/power_grid.tcl) $(FLOW_COMMON))
$(FLOW_DIR)/5_place_global.stamp: $(FLOW_DIR)/4_power_grid.stamp FORCE
	$(call stamp,$< flow/place_global.tcl $(wildcard tools/hooks/place_global.tcl) $(FLOW_COMMON) $(SDC_FILES))
$(FLOW_DIR)/6_spares.stamp: $(FLOW_DIR)/5_place_global.stamp FORCE
	$(call stamp,$< flow/spares.tcl $(wildcard tools/hooks/spares.tcl) $(FLOW_COMMON))
$(FLOW_DIR)/7_scan_stitch.stamp: $(FLOW_DIR)/6_spares.stamp FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(wildcard tools/hooks/scan_stitch.tcl) $(FLOW_COMMON))
$(FLOW_DIR)/8_place.stamp: $(FLOW_DIR)/7_scan_stitch.stamp FORCE
	$(call stamp,$< flow/place_detail.tcl $(wildcard tools/hooks/place_detail.tcl) $(FLOW_COMMON) $(SDC_FILES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp | $(FLOW_DIR)/1_synth.v
	$(call layout,floorplan)
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.stamp | $(FLOW_DIR)/2_floorplan.odb
	$(call layout,scan_swap)
$(FLOW_DIR)/4_power_grid.odb: $(FLOW_DIR)/4_power_grid.stamp | $(FLOW_DIR)/3_scan_swap.odb
	$(call layout,power_grid)
$(FLOW_DIR)/5_place_global.odb: $(FLOW_DIR)/5_place_global.stamp | $(FLOW_DIR)/4_power_grid.odb
	$(call layout,place_global)
$(FLOW_DIR)/6_spares.odb: $(FLOW_DIR)/6_spares.stamp | $(FLOW_DIR)/5_place_global.odb
	$(call layout,spares)
$(FLOW_DIR)/7_scan_stitch.odb: $(FLOW_DIR)/7_scan_stitch.stamp | $(FLOW_DIR)/6_spares.odb
	$(call layout,scan_stitch)
$(FLOW_DIR)/8_place.odb: $(FLOW_DIR)/8_place.stamp | $(FLOW_DIR)/7_scan_stitch.odb
	$(call layout,place_detail)
$(FLOW_DIR)/8_place.def $(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_place.odb

# Stages behind the clock trees, at the slow and fast corners
LATE_COMMON := flow/corners.tcl $(FLOW_COMMON) $(SDC_FILES) $(LATE_VIEWS)
$(FLOW_DIR)/9_clock_tree.stamp: $(FLOW_DIR)/8_place.stamp FORCE
	$(call stamp,$< flow/clock_tree.tcl $(wildcard tools/hooks/clock_tree.tcl) $(LATE_COMMON)$(if $(filter lp,$(POWER)), flow/tree_check.tcl $(STD_LIB_TYP) $(SRAM_LIB_TYP)))
$(FLOW_DIR)/10_tree_repair.stamp: $(FLOW_DIR)/9_clock_tree.stamp FORCE
	$(call stamp,$< flow/tree_repair.tcl $(wildcard tools/hooks/tree_repair.tcl) $(LATE_COMMON))
$(FLOW_DIR)/11_route_global.stamp: $(FLOW_DIR)/10_tree_repair.stamp FORCE
	$(call stamp,$< flow/route_global.tcl $(wildcard tools/hooks/route_global.tcl) $(LATE_COMMON))
$(FLOW_DIR)/12_route_detail.stamp: $(FLOW_DIR)/11_route_global.stamp FORCE
	$(call stamp,$< flow/route_detail.tcl $(wildcard tools/hooks/route_detail.tcl) $(LATE_COMMON))
$(FLOW_DIR)/13_antennas.stamp: $(FLOW_DIR)/12_route_detail.stamp FORCE
	$(call stamp,$< flow/antennas.tcl $(wildcard tools/hooks/antennas.tcl) $(LATE_COMMON))
$(FLOW_DIR)/14_fill.stamp: $(FLOW_DIR)/13_antennas.stamp FORCE
	$(call stamp,$< flow/fill.tcl $(wildcard tools/hooks/fill.tcl) $(LATE_COMMON))

$(FLOW_DIR)/9_clock_tree.odb: $(FLOW_DIR)/9_clock_tree.stamp | $(FLOW_DIR)/8_place.odb
	$(call layout,clock_tree)
	$(if $(filter lp,$(POWER)),$(call tree_check))

# The low-power layout's tree: its record at three corners, and its clock-pin slew held at typical
define tree_check
@echo "== tree check"
$(RUN_LAYOUT) flow/tree_check.tcl > $(FLOW_DIR)/logs/tree_check.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/tree_check.log; rm -f $@; exit 1; }
@grep -v "^\[\|^read \|^generated\|^$$" $(FLOW_DIR)/logs/tree_check.log
endef
$(FLOW_DIR)/10_tree_repair.odb: $(FLOW_DIR)/10_tree_repair.stamp | $(FLOW_DIR)/9_clock_tree.odb
	$(call layout,tree_repair)
$(FLOW_DIR)/11_route_global.odb: $(FLOW_DIR)/11_route_global.stamp | $(FLOW_DIR)/10_tree_repair.odb
	$(call layout,route_global)
$(FLOW_DIR)/12_route_detail.odb: $(FLOW_DIR)/12_route_detail.stamp | $(FLOW_DIR)/11_route_global.odb
	$(call layout,route_detail)
$(FLOW_DIR)/13_antennas.odb: $(FLOW_DIR)/13_antennas.stamp | $(FLOW_DIR)/12_route_detail.odb
	$(call layout,antennas)
$(FLOW_DIR)/14_fill.odb: $(FLOW_DIR)/14_fill.stamp | $(FLOW_DIR)/13_antennas.odb
	$(call layout,fill)
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/14_fill.odb

# Merged GDS with the kit's cells and SRAM, held to its top layers
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/14_fill.odb $(FLOW_DIR)/final.def flow/stream_gds.py scripts/check_gds.py
	@echo "== GDS"
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ -rd top=$(TOP) \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(TECH_LEF) $(STD_LEF) $(SRAM_LEF)" -rd cell_gds="$(CELL_GDS)" \
	  > $(FLOW_DIR)/logs/stream_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/stream_gds.log; rm -f $@; exit 1; }
	klayout -zz -r scripts/check_gds.py -rd gds_file=$@ -rd top=$(TOP) > $(FLOW_DIR)/logs/check_gds.log 2>&1; \
	  status=$$?; cat $(FLOW_DIR)/logs/check_gds.log; test $$status -eq 0 && grep -q "^check_gds: PASS" $(FLOW_DIR)/logs/check_gds.log || { rm -f $@; exit 1; }

# Timing of the routed design in each mode at each corner, one session each
TIMING_RUNS := func_slow func_fast shift_slow shift_fast
$(FLOW_DIR)/reports/final_timing.txt: $(FLOW_DIR)/final.odb flow/final_timing.tcl $(SDC_FILES)
	@echo "== timing after routing"
	@for run in $(TIMING_RUNS); do \
	  TIMING_MODE=$${run%_*} TIMING_CORNER=$${run#*_} $(RUN_LAYOUT) flow/final_timing.tcl > $(FLOW_DIR)/logs/final_timing_$$run.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/final_timing_$$run.log; exit 1; }; \
	done
	cat $(patsubst %,$(FLOW_DIR)/reports/final_%_summary.txt,$(TIMING_RUNS)) > $@
	@cat $@

route: $(FLOW_DIR)/final.gds $(FLOW_DIR)/reports/final_timing.txt

include make/handoff.mk

# Run one layout script with its log, and keep nothing of a failed stage.
define layout
	@echo "== $(1)"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(RUN_LAYOUT) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/logs/$(1).log; rm -f $@; exit 1; }
	@test -f $@ || { echo "$(1) wrote no $@"; exit 1; }
endef

place: $(FLOW_DIR)/8_place.odb

# Checks of the placed design
# Constraints of each mode time every endpoint and name only what exists; macros are legal and
# every supply pin is on the grid.
CHECK_SDCS := $(FLOW_SDC) $(CONSTRAINT_DIR)/func.sdc $(CONSTRAINT_DIR)/shift.sdc
ci-constraints: $(FLOW_DIR)/8_place.odb
	@for sdc in $(CHECK_SDCS); do \
	  log=$(FLOW_DIR)/logs/ci_checks_$$(basename $$sdc .sdc).log; \
	  CHECK_STAGE=8_place CHECK_SDC=$$sdc $(RUN_LAYOUT) flow/ci_checks.tcl > $$log 2>&1; status=$$?; \
	  grep -h "^FAIL\|ci_checks:" $$log; \
	  if grep -q "not found" $$log; then grep "not found" $$log; echo "FAIL: $$sdc names objects that do not exist"; exit 1; fi; \
	  test $$status -eq 0 || exit 1; \
	done

# Own checks on the placed DEF
CHECKS := floorplan spares scan layers
check-floorplan: $(FLOW_DIR)/8_place.odb
	@status=0; for check in $(CHECKS); do \
	  echo "== check_$$check"; \
	  CHECK_DEF=$(FLOW_DIR)/8_place.def openroad -no_splash -exit scripts/check_$$check.tcl > $(FLOW_DIR)/logs/check_$$check.log 2>&1 || status=1; \
	  grep -v "^\[INFO\|^$$" $(FLOW_DIR)/logs/check_$$check.log | tail -25; \
	done; exit $$status

# The spare check against the pending list, on a layout of the configuration: without the row of
# the listed miss (spare_ring_reach) it must fail on the clk_ring flops' reach; with the list as
# it stands it must pass and print the miss; and at a reach of 4 mm, where the row is met, it
# must refuse the row.
SPARES_SELFTEST_DEF ?= $(FLOW_DIR)/8_place.def
check-spares-selftest:
	@dir=build/spares_selftest/$(subst /,_,$(FLOW_DIR)); mkdir -p $$dir; status=0; \
	grep -v '^spare_ring_reach ' signoff/pending > $$dir/pending; \
	PENDING_FILE=$$dir/pending CHECK_DEF=$(SPARES_SELFTEST_DEF) openroad -no_splash -exit scripts/check_spares.tcl > $$dir/without_row.log 2>&1; \
	result=$$?; test $$result -ne 0 && grep -q "^FAIL: flop_clk_ring leaves a row point" $$dir/without_row.log \
	  || { status=1; echo "WRONG: the spare check passed without the pending row"; }; \
	echo "without the row: $$(grep '^FAIL\|^check_spares' $$dir/without_row.log | tr '\n' ' ')"; \
	CHECK_DEF=$(SPARES_SELFTEST_DEF) openroad -no_splash -exit scripts/check_spares.tcl > $$dir/with_row.log 2>&1; \
	result=$$?; test $$result -eq 0 && grep -q "^MISS: flop_clk_ring .* listed in signoff/pending as spare_ring_reach" $$dir/with_row.log \
	  || { status=1; echo "WRONG: the spare check failed with the pending row, or printed no miss"; }; \
	echo "with the row: $$(grep '^FAIL\|^MISS\|^check_spares' $$dir/with_row.log | tr '\n' ' ')"; \
	SPARE_REACH_SELFTEST=4000 CHECK_DEF=$(SPARES_SELFTEST_DEF) openroad -no_splash -exit scripts/check_spares.tcl > $$dir/met.log 2>&1; \
	result=$$?; test $$result -ne 0 && grep -q "^FAIL: flop_clk_ring is within .* still lists it as spare_ring_reach" $$dir/met.log \
	  || { status=1; echo "WRONG: the spare check took a pending row for a reach that is met"; }; \
	echo "met at 4 mm: $$(grep '^FAIL\|^check_spares' $$dir/met.log | tr '\n' ' ')"; \
	test $$status -eq 0 && echo "check-spares-selftest: PASS" || { echo "check-spares-selftest: FAIL"; exit 1; }

# The floorplan check's bars by outline: each routed outline passes with its own bars and fails
# with the other's, on aspect and utilization alike.
BARS_DEF_a0 ?= build/flow/final.def
BARS_DEF_compact ?= build/compact/flow/final.def
check-floorplan-bars:
	@mkdir -p build/bars; status=0; \
	for layout in a0 compact; do for bars in a0 compact; do \
	  log=build/bars/$$layout.$$bars.log; def=$(BARS_DEF_a0); test $$layout = a0 || def=$(BARS_DEF_compact); \
	  OUTLINE=$$bars CHECK_DEF=$$def openroad -no_splash -exit scripts/check_floorplan.tcl > $$log 2>&1; \
	  result=$$?; \
	  if [ $$layout = $$bars ]; then want=0; else want=1; fi; \
	  if [ $$want = 0 ]; then grep -q "^check_floorplan: PASS" $$log && test $$result -eq 0 || { status=1; echo "WRONG: $$layout with its own bars failed"; }; \
	  else test $$result -ne 0 && grep -q "^FAIL: aspect ratio .* of outline $$bars" $$log && grep -q "^FAIL: utilization .* of outline $$bars" $$log \
	    || { status=1; echo "WRONG: $$layout passed the bars of $$bars"; }; fi; \
	  echo "layout $$layout, bars $$bars: $$(grep '^check_floorplan\|^FAIL' $$log | tr '\n' ' ')"; \
	done; done; \
	test $$status -eq 0 && echo "check-floorplan-bars: PASS" || { echo "check-floorplan-bars: FAIL"; exit 1; }

# Insertion delay and skew of each clock at each corner, registers and SRAMs apart
# The report reads the routed DEF and its own extraction, written to a SPEF and read back
CLOCK_DEF ?= $(FLOW_DIR)/final.def
clocks-report:
	@test -f $(CLOCK_DEF) || { echo "FAIL: no $(CLOCK_DEF)"; exit 1; }
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then std=$(STD_LIB_SLOW); sram=$(SRAM_LIB_SLOW); else std=$(STD_LIB_FAST); sram=$(SRAM_LIB_FAST); fi; \
	  CHECK_DEF=$(CLOCK_DEF) CLOCK_CORNER=$$corner CLOCK_SDC=$(CONSTRAINT_DIR)/func.sdc STD_LIB=$$std SRAM_LIB=$$sram \
	  CLOCK_SPEF=$(FLOW_DIR)/logs/clocks_$$corner.spef CLOCK_ARRIVALS=$(FLOW_DIR)/reports/clock_arrivals_$$corner.txt \
	    openroad -no_splash -threads $(THREADS) -exit scripts/report_clocks.tcl > $(FLOW_DIR)/logs/clocks_$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/clocks_$$corner.log; rm -f $(FLOW_DIR)/logs/clocks_$$corner.spef; exit 1; }; \
	  rm -f $(FLOW_DIR)/logs/clocks_$$corner.spef; \
	  grep -v "^\[\|^$$" $(FLOW_DIR)/logs/clocks_$$corner.log | tee $(FLOW_DIR)/reports/clocks_$$corner.txt; \
	done

# The clocks report's arrivals beside the timer's on the flow's own netlist and SPEF, pin by pin.
# The report extracts the DEF itself, and the flow's extraction reads less resistance on the same
# rules (the ECO stages' SPEFs are scaled from one extraction), so the two agree within about
# 0.1 ns, not exactly (run clocks-1); a report timed without wires reads 0.35 to 0.7 ns early
# and fails.
CLOCK_NETLIST ?= $(FLOW_DIR)/final.v
CLOCK_SPEF_DIR ?= $(FLOW_DIR)
CLOCK_TOLERANCE_NS ?= 0.15
# Pins shown one by one: two SRAM clock pins, registers behind a clock gate, a spare flop on an
# ungated leaf and a register of the ring node (a name ending in * takes the first that begins so)
CLOCK_NAMED_PINS ?= 'u_bank_0.u_sram_bank.u_sram/B_CLK' 'u_bank_7.u_sram_bank.u_sram/B_CLK' \
  'u_bank_0.write_row_q[3]*' 'u_steer_out.out_chan_q[1]*' 'spare_0_sdfrbpq_1/CLK' 'u_ring_node.*'
clocks-crosscheck: clocks-report
	@for corner in slow fast; do \
	  if [ $$corner = slow ]; then std=$(STD_LIB_SLOW); sram=$(SRAM_LIB_SLOW); else std=$(STD_LIB_FAST); sram=$(SRAM_LIB_FAST); fi; \
	  STD_LIB=$$std SRAM_LIB=$$sram CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/final_$$corner.spef \
	  CLOCK_SDC=$(CONSTRAINT_DIR)/func.sdc CLOCK_ARRIVALS=$(FLOW_DIR)/reports/timer_arrivals_$$corner.txt \
	    sta -no_splash -exit scripts/clock_arrivals_sta.tcl > $(FLOW_DIR)/logs/timer_arrivals_$$corner.log 2>&1; \
	  grep -q "^clock pins: " $(FLOW_DIR)/logs/timer_arrivals_$$corner.log && ! grep -q "^FAIL" $(FLOW_DIR)/logs/timer_arrivals_$$corner.log \
	    || { tail -5 $(FLOW_DIR)/logs/timer_arrivals_$$corner.log; exit 1; }; \
	  echo "== clock arrivals at the $$corner corner, report against timer"; \
	  python3 scripts/compare_arrivals.py $(FLOW_DIR)/reports/clock_arrivals_$$corner.txt $(FLOW_DIR)/reports/timer_arrivals_$$corner.txt \
	    $(CLOCK_TOLERANCE_NS) $(CLOCK_NAMED_PINS) > $(FLOW_DIR)/reports/clocks_crosscheck_$$corner.txt; \
	  status=$$?; cat $(FLOW_DIR)/reports/clocks_crosscheck_$$corner.txt; test $$status -eq 0 || exit 1; \
	done

# Static IR drop of each rail at the typical corner
ir-drop: $(FLOW_DIR)/final.def
	CHECK_DEF=$(FLOW_DIR)/final.def IR_SDC=$(CONSTRAINT_DIR)/func.sdc IR_REPORT=$(FLOW_DIR)/reports/ir_drop.txt \
	  openroad -no_splash -threads $(THREADS) -exit scripts/check_ir_drop.tcl > $(FLOW_DIR)/logs/ir_drop.log 2>&1; \
	  status=$$?; grep "^FAIL\|^VDD\|^VSS\|check_ir_drop" $(FLOW_DIR)/logs/ir_drop.log; exit $$status

# Pictures of the placed and the routed layout
layout-images: $(FLOW_DIR)/8_place.def $(FLOW_DIR)/final.def
	@for stage in 8_place final; do \
	  CHECK_DEF=$(FLOW_DIR)/$$stage.def IMAGE=$(FLOW_DIR)/reports/$$stage.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -exit scripts/layout_image.tcl > $(FLOW_DIR)/logs/image_$$stage.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/image_$$stage.log; exit 1; }; \
	  test -s $(FLOW_DIR)/reports/$$stage.png || { echo "FAIL: no picture of $$stage"; exit 1; }; \
	  echo "wrote $(FLOW_DIR)/reports/$$stage.png"; \
	done

# Congestion map of the global routes, read at the macro gaps and the channel ends
# The flow's router draws no map, so the placement at global routing goes out as DEF and the open
# router routes it again with the flow's layers and adjustments (scripts/congestion_map.tcl).
congestion-map: $(FLOW_DIR)/11_route_global.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	STAGE_DB=$(FLOW_DIR)/11_route_global.odb STAGE_DEF=$(FLOW_DIR)/11_route_global.def \
	  $(RUN_LAYOUT) scripts/stage_def.tcl > $(FLOW_DIR)/logs/stage_def.log 2>&1 || { tail -5 $(FLOW_DIR)/logs/stage_def.log; exit 1; }
	CHECK_DEF=$(FLOW_DIR)/11_route_global.def IMAGE=$(FLOW_DIR)/reports/congestion_map.png \
	  MAP_CSV=$(FLOW_DIR)/reports/congestion_map.csv MAP_REPORT=$(FLOW_DIR)/reports/congestion_map.txt QT_QPA_PLATFORM=offscreen \
	  timeout 900 openroad -no_splash -gui -threads $(THREADS) scripts/congestion_map.tcl > $(FLOW_DIR)/logs/congestion_map.log 2>&1; \
	  status=$$?; grep -v "^\[\|^$$\|QStandardPaths\|propagateSizeHints" $(FLOW_DIR)/logs/congestion_map.log | tail -25; \
	  test $$status -eq 0 && grep -q "^congestion_map: PASS" $(FLOW_DIR)/logs/congestion_map.log

# Early sign-off of the placed design
early: $(FLOW_DIR)/8_place.odb
	signoff run signoff/$(TOP).toml --early $(FLOW_DIR)/8_place.def

# Continuous integration: flow to placement, checks, equivalence and early sign-off
ci-flow: place
	$(MAKE) ci-constraints
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) early

clean:
	rm -rf $(FLOW_DIR)

FORCE:

# Function: lock, design, bench and mutants, as CI runs them
test:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

# The whole bench, all twelve runs, at a clk_core period of 8.0 ns: the sign-off passes +period_ns
# from the design file's first clock, so the runs read a copy of design.json with that clock at 8.0 ns
BENCH_8NS_DIR := build/bench8
test-bench-8ns:
	@mkdir -p $(BENCH_8NS_DIR)
	python3 -c 'import json,sys; d=json.load(open("design.json")); \
	  assert d["clocks"][0]["port"] == "clk_core", "the first clock is not clk_core"; \
	  d["clocks"][0]["period_ns"]=8.0; d["clocks"][0]["target_ns"]=8.0; \
	  json.dump(d, open(sys.argv[1], "w"), indent=1)' $(BENCH_8NS_DIR)/design.json
	signoff run signoff/$(TOP)_bench8.toml --only bench --out build/signoff/$(TOP)_bench8

# The bench that test-bench-8ns built, run at every clk_core period from 6.0 to 12.0 ns in steps of
# 0.25 ns: no reset pulse may fail to be placed
bench-periods: test-bench-8ns
	python3 scripts/bench_periods.py build/signoff/$(TOP)_bench8/bench/obj/bench design.json build/bench_periods $(THREADS)

.PHONY: test-bench-8ns bench-periods

# Murphi models of the ring protocol and the combine pipeline (outside CI)
model:
	$(MAKE) -C model/murphi

.PHONY: test model

# Speed grades
# The grade's constraints and design file are written from A0's with the grade's period
# (scripts/grade_views.py); the check sets them beside A0's and against a fresh run, then refuses
# each edited copy in tests/cases/grade_views_edits.txt. The design files of the grade's revisions
# are written from the A0 revisions' by the same script and checked the same way, with the edited
# copies of tests/cases/grade_revision_edits.txt.
grade-views:
	python3 scripts/grade_views.py g125 .

check-grade-views: sources-g125_eco1 sources-g125_a1
	python3 scripts/check_grade_views.py g125
	python3 scripts/grade_views_cases.py g125 tests/cases/grade_views_edits.txt build/grade_views_cases
	@for revision in eco1 a1; do \
	  echo "== design file of g125_$$revision against $$revision's"; \
	  python3 scripts/check_grade_views.py g125 --design build/$$revision/src/design.json build/g125/$$revision/src/design.json || exit 1; \
	  python3 scripts/grade_views_cases.py g125 --design build/$$revision/src/design.json build/g125/$$revision/src/design.json \
	    tests/cases/grade_revision_edits.txt build/grade_views_cases/$$revision || exit 1; \
	done

# A grade's die, macros and pins against A0's, from the DEFs at one stage (or the DEF that
# PINS_DEF names, a grade revision's for example); the check must also refuse copies of A0's DEF
# with one pin moved, one pin on another layer and one macro moved.
PINS_STAGE ?= final
PINS_DEF ?= build/g125/flow/$(PINS_STAGE).def
PINS_REFERENCE ?= build/flow/$(PINS_STAGE).def
PINS_SELFTEST ?= build/pins_selftest
check-pins:
	python3 scripts/pin_table.py compare $(PINS_DEF) $(PINS_REFERENCE)
	@mkdir -p $(PINS_SELFTEST)
	sed -e '/^ *- llr_data\[0\] /,/PLACED/s/PLACED ( \([0-9]*\) \([0-9]*\) )/PLACED ( \1 \2480 )/' \
	  $(PINS_REFERENCE) > $(PINS_SELFTEST)/moved.def
	sed -e '/^ *- out_valid /,/LAYER/s/LAYER Metal3/LAYER Metal4/' $(PINS_REFERENCE) > $(PINS_SELFTEST)/layer.def
	sed -e 's/^\( *- u_bank_3.u_sram_bank.u_sram RM_[^ ]* + FIXED ( \)\([0-9]*\)/\11\2/' $(PINS_REFERENCE) > $(PINS_SELFTEST)/macro.def
	@for copy in moved layer macro; do \
	  python3 scripts/pin_table.py compare $(PINS_SELFTEST)/$$copy.def $(PINS_REFERENCE) > $(PINS_SELFTEST)/$$copy.log 2>&1 \
	    && { echo "WRONG: the pin check passed $(PINS_SELFTEST)/$$copy.def"; exit 1; }; \
	  echo "$$copy copy refused: $$(grep -m1 '^FAIL' $(PINS_SELFTEST)/$$copy.log)"; \
	done

.PHONY: grade-views check-grade-views check-pins
