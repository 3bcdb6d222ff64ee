# harq_combiner build

TOP := harq_combiner
FLOW_DIR ?= build/flow
THREADS ?= 4
export THREADS FLOW_DIR TOP

# Design sources as the RTL lists them
DESIGN_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || sed 's/\#.*//' rtl/files.f)

# Kit views
# Cells and technology come from the flow platform's copy of the kit, which the sign-off reads
# too (its generated via rules differ from the kit's own LEF); the SRAM comes from the kit.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_2P_1024x32_c2_bm_bist
export TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
export STD_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
export SRAM_LEF := $(SRAM_KIT)/lef/$(SRAM).lef
export STD_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(SRAM_KIT)/lib/$(SRAM)_slow_1p08V_125C.lib
export STD_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LIB_FAST := $(SRAM_KIT)/lib/$(SRAM)_fast_1p32V_m55C.lib
export RC_SETTINGS := $(PLATFORM)/setRC.tcl
KIT_VIEWS := $(TECH_LEF) $(STD_LEF) $(SRAM_LEF) $(STD_LIB_SLOW) $(SRAM_LIB_SLOW) $(RC_SETTINGS)

# Constraints
export FLOW_SDC := constraints/flow.sdc
export SIGNOFF_SDC_DIR := /opt/signoff
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all place ci-flow ci-constraints check-floorplan equiv early clean FORCE
all: place

include tools/flow.mk
include tools/xcheck.mk

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone on new
# content and never on a touched date alone.
define stamp
	@mkdir -p $(@D)
	@sum=$$( { cat $(1); echo "$(2)"; } | sha256sum | cut -c1-64 ); \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo $$sum > $@; echo "== inputs of $(@F) changed"; fi
endef

FLOW_COMMON := flow/setup.tcl flow/settings.tcl

$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(DESIGN_FILES) tools/synth.tcl $(SDC_FILES) $(KIT_VIEWS),$(TOOL_VERSIONS) $(THREADS))

# Layout stages, each from the database of the one before
$(FLOW_DIR)/2_floorplan.stamp: $(FLOW_DIR)/synth.stamp FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES))
$(FLOW_DIR)/3_scan_swap.stamp: $(FLOW_DIR)/2_floorplan.stamp FORCE
	$(call stamp,$< flow/scan_swap.tcl $(FLOW_COMMON))
$(FLOW_DIR)/4_power_grid.stamp: $(FLOW_DIR)/3_scan_swap.stamp FORCE
	$(call stamp,$< flow/power_grid.tcl $(FLOW_COMMON))
$(FLOW_DIR)/5_place_global.stamp: $(FLOW_DIR)/4_power_grid.stamp FORCE
	$(call stamp,$< flow/place_global.tcl $(FLOW_COMMON) $(SDC_FILES))
$(FLOW_DIR)/6_spares.stamp: $(FLOW_DIR)/5_place_global.stamp FORCE
	$(call stamp,$< flow/spares.tcl $(FLOW_COMMON))
$(FLOW_DIR)/7_scan_stitch.stamp: $(FLOW_DIR)/6_spares.stamp FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(FLOW_COMMON))
$(FLOW_DIR)/8_place.stamp: $(FLOW_DIR)/7_scan_stitch.stamp FORCE
	$(call stamp,$< flow/place_detail.tcl $(FLOW_COMMON) $(SDC_FILES))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.stamp $(FLOW_DIR)/1_synth.v
	$(call layout,floorplan)
$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.stamp $(FLOW_DIR)/2_floorplan.odb
	$(call layout,scan_swap)
$(FLOW_DIR)/4_power_grid.odb: $(FLOW_DIR)/4_power_grid.stamp $(FLOW_DIR)/3_scan_swap.odb
	$(call layout,power_grid)
$(FLOW_DIR)/5_place_global.odb: $(FLOW_DIR)/5_place_global.stamp $(FLOW_DIR)/4_power_grid.odb
	$(call layout,place_global)
$(FLOW_DIR)/6_spares.odb: $(FLOW_DIR)/6_spares.stamp $(FLOW_DIR)/5_place_global.odb
	$(call layout,spares)
$(FLOW_DIR)/7_scan_stitch.odb: $(FLOW_DIR)/7_scan_stitch.stamp $(FLOW_DIR)/6_spares.odb
	$(call layout,scan_stitch)
$(FLOW_DIR)/8_place.odb: $(FLOW_DIR)/8_place.stamp $(FLOW_DIR)/7_scan_stitch.odb
	$(call layout,place_detail)
$(FLOW_DIR)/8_place.def $(FLOW_DIR)/8_place.v: $(FLOW_DIR)/8_place.odb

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
CHECK_SDCS := $(FLOW_SDC) constraints/func.sdc constraints/shift.sdc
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
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants

# Murphi models of the ring protocol and the combine pipeline (outside CI)
model:
	$(MAKE) -C model/murphi

.PHONY: test model
