# Sign-off of every revision

# make signoff rebuilds each revision to GDS at the pinned thread count, runs the whole sign-off
# of its configuration, then the project's own checks that the sign-off does not make, and for the
# ECO revisions the layer comparison with A0. Each must also be the layout that was released: A0,
# ECO1 and A1 those of release 1.0, by the hashes that run release-1 left in runs/release-1.layouts,
# and the compact derivative that of release 1.1, by the hashes of run compact-hash-1 in
# runs/release-1.1.layouts. Only a verdict of SIGNOFF PASS passes. The compact derivative is A0's
# netlist on its own outline (OUTLINE=compact). The speed grade g125 (GRADE=g125) is A0's netlist at
# 125 MHz on A0's outline: it must keep A0's die, macros and pins, and be the layout of release 1.2
# by the hashes that run release-5 left in runs/release-1.2.layouts.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_REVISIONS ?= a0 eco1 a1 compact g125
released_layouts_a0 := runs/release-1.layouts
released_layouts_eco1 := runs/release-1.layouts
released_layouts_a1 := runs/release-1.layouts
released_layouts_compact := runs/release-1.1.layouts
released_layouts_g125 := runs/release-1.2.layouts

revision_flow_a0 := build/flow
revision_flow_eco1 := build/eco1/flow
revision_flow_a1 := build/a1/flow
revision_config_a0 := harq_combiner
revision_config_eco1 := harq_combiner_eco1
revision_config_a1 := harq_combiner_a1
revision_layout_a0 := route
revision_layout_eco1 := eco1
revision_layout_a1 := a1
revision_design_a0 := design.json
revision_design_eco1 = build/eco1/src/design.json
revision_design_a1 = build/a1/src/design.json
revision_flow_compact := build/compact/flow
revision_config_compact := harq_combiner_compact
revision_layout_compact := route
revision_design_compact := design.json
revision_flow_g125 := build/g125/flow
revision_config_g125 := harq_combiner_g125
revision_layout_g125 := route
revision_design_g125 := design_g125.json
# Outline and grade of each revision, for its layout, constraints and the floorplan check's bars
revision_outline_a0 := a0
revision_outline_eco1 := a0
revision_outline_a1 := a0
revision_outline_compact := compact
revision_outline_g125 := a0
revision_grade_g125 := g125
revision_grade = $(or $(revision_grade_$(1)),base)
# Sub-makes inherit FLOW_DIR from this one, so each names its own
revision_make = OUTLINE=$(revision_outline_$(1)) GRADE=$(call revision_grade,$(1)) FLOW_DIR=$(revision_flow_$(1))

# check_layers walks every wire in the database and needs over 20 GB on the routed block, so the
# routed layers are read from the DEF instead.
LAYOUT_CHECKS := floorplan spares scan

define signoff_rules
# Whole sign-off of the configuration
signoff-run-$(1): layout-$(1)
	@mkdir -p build/signoff
	@echo "== sign-off of $(revision_config_$(1))"
	signoff run signoff/$(revision_config_$(1)).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(revision_config_$(1)) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(revision_config_$(1)).log 2>&1; tail -3 build/signoff/$(revision_config_$(1)).log
	@tail -1 build/signoff/$(revision_config_$(1)).log | grep -q "^SIGNOFF PASS" \
	  || { grep -i "fail\|error" build/signoff/$(revision_config_$(1)).log | head -20; echo "FAIL: $(revision_config_$(1)) is not signed off"; exit 1; }

layout-$(1): $(if $(filter eco1,$(1)),layout-a0)$(if $(filter a1,$(1)),layout-eco1)
	$(MAKE) OUTLINE=$(revision_outline_$(1)) GRADE=$(call revision_grade,$(1)) $(if $(filter compact g125,$(1)),FLOW_DIR=$(revision_flow_$(1))) $(revision_layout_$(1))

# Own checks on the routed revision
own-checks-$(1): layout-$(1)
	@flow=$(revision_flow_$(1)); status=0; mkdir -p $$$$flow/logs $$$$flow/reports; \
	for check in $(LAYOUT_CHECKS); do \
	  echo "== check_$$$$check on $$$$flow/final.def"; \
	  OUTLINE=$(revision_outline_$(1)) CHECK_DEF=$$$$flow/final.def openroad -no_splash -exit scripts/check_$$$$check.tcl > $$$$flow/logs/signoff_check_$$$$check.log 2>&1 || status=1; \
	  grep -v "^\[INFO\|^$$$$" $$$$flow/logs/signoff_check_$$$$check.log | tail -12; \
	done; \
	echo "== route layers of $$$$flow/final.def"; \
	python3 scripts/check_route_layers.py $$$$flow/final.def > $$$$flow/logs/signoff_check_route_layers.log 2>&1 || status=1; \
	grep "FAIL\|signal nets\|check_route" $$$$flow/logs/signoff_check_route_layers.log | tail -5; \
	echo "== nothing on TopMetal2 in $$$$flow/final.gds"; \
	klayout -zz -r scripts/check_gds.py -rd gds_file=$$$$flow/final.gds -rd top=$(TOP) > $$$$flow/logs/signoff_check_gds.log 2>&1 || status=1; \
	grep -q "^check_gds: PASS" $$$$flow/logs/signoff_check_gds.log || status=1; \
	tail -3 $$$$flow/logs/signoff_check_gds.log; \
	test $$$$status -eq 0 || { echo "FAIL: an own check failed on $$$$flow"; exit 1; }
	$(MAKE) --no-print-directory scan-sim $(call revision_make,$(1))
	$(MAKE) --no-print-directory xcheck $(call revision_make,$(1)) XCHECK_NETLIST=$(revision_flow_$(1))/final.v \
	  DESIGN_FILES="$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(revision_design_$(1)))"
	$(MAKE) --no-print-directory clocks-crosscheck $(call revision_make,$(1)) CLOCK_DEF=$(revision_flow_$(1))/final.def

# The revision's layout against the one released
held-$(1): layout-$(1)
	@echo "== $(1) against the layout in $(released_layouts_$(1))"
	python3 scripts/layout_hash.py check $(released_layouts_$(1)) . $(revision_flow_$(1))/

signoff-$(1): signoff-run-$(1) own-checks-$(1) $(if $(filter eco1 a1,$(1)),compare-$(1)) $(if $(filter g125,$(1)),pins-$(1)) held-$(1)

.PHONY: signoff-run-$(1) layout-$(1) own-checks-$(1) held-$(1) signoff-$(1)
endef
$(foreach revision,a0 eco1 a1 compact g125,$(eval $(call signoff_rules,$(revision))))

# The grade's die, macros and pins against A0's routed DEF
pins-g125: layout-g125 layout-a0
	$(MAKE) --no-print-directory check-pins

.PHONY: pins-g125

# The layer comparison reads the revision's GDS, so it waits for the layout; on the compact
# outline it waits for that outline's ECO stages.
ifeq ($(OUTLINE),a0)
compare-eco1: layout-eco1
compare-a1: layout-a1
else
compare-eco1: eco1
compare-a1: a1
endif

signoff: $(addprefix signoff-,$(SIGNOFF_REVISIONS))
	@echo "SIGNED OFF: $(SIGNOFF_REVISIONS)"

.PHONY: signoff

# The hash check on edited copies of a small layout: a changed date passes, any other edit fails
layout-hash-selftest:
	python3 scripts/layout_hash_cases.py tests/cases/layout_hash.txt build/layout_hash_selftest

.PHONY: layout-hash-selftest
