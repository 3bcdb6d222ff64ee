# Sign-off of every configuration

# make signoff rebuilds each configuration to GDS at the pinned thread count, runs the whole
# sign-off of its configuration, then the project's own checks that the sign-off does not make,
# and for the metal-only revisions the equivalence proof and the layer comparison with their own
# base. Each must also be the layout that was released: A0, ECO1 and A1 those of release 1.0, by the
# hashes that run release-1 left in runs/release-1.layouts, the compact derivative that of release
# 1.1 (runs/release-1.1.layouts) and the speed grade g125 that of release 1.2
# (runs/release-1.2.layouts), and the revisions of the compact derivative and of the grade those
# of release 1.3 (runs/release-1.3.layouts), the low-power layout lp that of release 1.4
# (runs/release-1.4.layouts), and the derivative m512 that of release 1.5 (runs/release-1.5.layouts),
# signed off or not. An ECO stage starts only after its base, and an A1 stage only after
# its ECO1, has held its hashes in the same run. Only a verdict of SIGNOFF PASS passes. The compact derivative is A0's netlist on its own
# outline (OUTLINE=compact); the speed grade g125 (GRADE=g125) is A0's netlist at 125 MHz on A0's
# outline, and it and its revisions must keep A0's die, macros and pins, as must lp (POWER=lp), A0's
# netlist laid out again for power.
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_REVISIONS ?= $(filter-out $(UNSIGNED_CONFIGS),$(CONFIGS))
released_layouts_a0 := runs/release-1.layouts
released_layouts_eco1 := runs/release-1.layouts
released_layouts_a1 := runs/release-1.layouts
released_layouts_compact := runs/release-1.1.layouts
released_layouts_g125 := runs/release-1.2.layouts
released_layouts_compact_eco1 := runs/release-1.3.layouts
released_layouts_compact_a1 := runs/release-1.3.layouts
released_layouts_g125_eco1 := runs/release-1.3.layouts
released_layouts_g125_a1 := runs/release-1.3.layouts
released_layouts_lp := runs/release-1.4.layouts
released_layouts_m512 := runs/release-1.5.layouts

# Pins that the clocks cross-check shows one by one on the derivative m512, whose banks hold two
# macros each
CLOCK_NAMED_PINS_m512 := 'u_bank_0.u_sram_bank.u_sram_lo/B_CLK' 'u_bank_7.u_sram_bank.u_sram_hi/B_CLK' \
  'u_bank_0.write_row_q[3]*' 'u_steer_out.out_chan_q[1]*' 'spare_0_sdfrbpq_1/CLK' 'u_ring_node.*'

# check_layers walks every wire in the database and needs over 20 GB on the routed block, so the
# routed layers are read from the DEF instead.
LAYOUT_CHECKS := floorplan spares scan

# A revision's layout starts from the configuration before it, once that has held its hashes.
layout_start = $(if $(released_layouts_$(1)),held-$(1),layout-$(1))

# A configuration with a target that its attempts have missed goes on into the release from its
# best layout, not signed off: its whole sign-off may end in SIGNOFF OPEN, every failure listed in
# signoff/pending, and make signoff names it apart. Every other configuration needs SIGNOFF PASS.
OPEN_CONFIGS ?= m512

define signoff_rules
# Whole sign-off of the configuration
signoff-run-$(1): layout-$(1)
	@mkdir -p build/signoff
	@echo "== sign-off of $(call config_name,$(1))"
	signoff run signoff/$(call config_name,$(1)).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(call config_name,$(1)) $(SIGNOFF_FLAGS) \
	  > build/signoff/$(call config_name,$(1)).log 2>&1; tail -3 build/signoff/$(call config_name,$(1)).log
	@verdict=$$$$(tail -1 build/signoff/$(call config_name,$(1)).log | cut -d' ' -f1-2); \
	  if [ "$$$$verdict" = "SIGNOFF PASS" ]; then exit 0; fi; \
	  if [ "$$$$verdict" = "SIGNOFF OPEN" ] && [ -n "$(filter $(1),$(OPEN_CONFIGS))" ]; then \
	    echo "NOT SIGNED OFF: $(call config_name,$(1)) ends OPEN, its open items listed in signoff/pending"; exit 0; fi; \
	  grep -i "fail\|error" build/signoff/$(call config_name,$(1)).log | head -20; echo "FAIL: $(call config_name,$(1)) is not signed off"; exit 1

ifeq ($(call config_stage,$(1)),)
layout-$(1):
	$(MAKE) $(call config_make,$(1)) route
else
layout-$(1): $(call layout_start,$(call config_before,$(1)))
	$(MAKE) $(call config_make,$(1)) $(call config_stage,$(1))
endif

# Own checks on the routed configuration
own-checks-$(1): layout-$(1)
	@flow=$(call config_flow,$(1)); status=0; mkdir -p $$$$flow/logs $$$$flow/reports; \
	for check in $(LAYOUT_CHECKS); do \
	  echo "== check_$$$$check on $$$$flow/final.def"; \
	  OUTLINE=$(call config_outline,$(1)) $(call config_views,$(1)) CHECK_DEF=$$$$flow/final.def openroad -no_splash -exit scripts/check_$$$$check.tcl > $$$$flow/logs/signoff_check_$$$$check.log 2>&1 || status=1; \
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
	$(MAKE) --no-print-directory scan-sim $(call config_make,$(1)) FLOW_DIR=$(call config_flow,$(1))
	$(MAKE) --no-print-directory xcheck $(call config_make,$(1)) FLOW_DIR=$(call config_flow,$(1)) XCHECK_NETLIST=$(call config_flow,$(1))/final.v \
	  DESIGN_FILES="$$$$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call config_design,$(1)))"
	$(MAKE) --no-print-directory clocks-crosscheck $(call config_make,$(1)) FLOW_DIR=$(call config_flow,$(1)) CLOCK_DEF=$(call config_flow,$(1))/final.def \
	  $(if $(filter m512,$(call config_memory,$(1))),CLOCK_NAMED_PINS="$(CLOCK_NAMED_PINS_m512)")

# The configuration's layout against the one released
held-$(1): layout-$(1)
	@echo "== $(1) against the layout in $(released_layouts_$(1))"
	@test -n "$(released_layouts_$(1))" || { echo "FAIL: $(1) has no released layout"; exit 1; }
	python3 scripts/layout_hash.py check $(released_layouts_$(1)) . $(call config_flow,$(1))/

# The grade's die, macros and pins against A0's routed DEF
pins-$(1): layout-$(1) layout-a0
	$(MAKE) --no-print-directory check-pins PINS_DEF=$(call config_flow,$(1))/final.def PINS_REFERENCE=$(call config_flow,a0)/final.def \
	  PINS_SELFTEST=build/pins_selftest/$(1)

signoff-$(1): signoff-run-$(1) own-checks-$(1) sram-power-$(1) $(if $(call config_stage,$(1)),prove-$(1) compare-$(1)) \
  $(if $(and $(filter g125 lp,$(call config_grade,$(1)) $(call config_power,$(1))),$(filter base,$(call config_memory,$(1)))),pins-$(1)) $(if $(released_layouts_$(1)),held-$(1))

.PHONY: signoff-run-$(1) layout-$(1) own-checks-$(1) held-$(1) pins-$(1) signoff-$(1)
endef
$(foreach config,$(CONFIGS),$(eval $(call signoff_rules,$(config))))

# Equivalence of each revision with its patched sources, once it is laid out
define prove_rules
prove-$(1): layout-$(1)
	$(MAKE) --no-print-directory $(call config_make,$(1)) equiv-$(call config_stage,$(1))

.PHONY: prove-$(1)
endef
$(foreach config,$(ECO_CONFIGS),$(eval $(call prove_rules,$(config))))

# The margin check of the grade's new paths, seen to fail on its A1
signoff-g125_a1: eco-margin-selftest

# The SRAM power check on edited copies of A0's inputs, after A0's count, in a make of its own that
# reads the bench and period of A0's design file as make sram-power does (the top-level make reads
# none, and a run that met A0's count out of date stopped on a bench without its files)
signoff-a0: sram-power-selftest-a0
sram-power-selftest-a0: sram-power-a0
	$(MAKE) --no-print-directory sram-power-selftest CONFIG=a0

.PHONY: sram-power-selftest-a0

# The revisions of lp and m512 are built, proved and compared, not signed off
signoff-lp: lp-eco
signoff-m512: m512-eco

signoff: $(addprefix signoff-,$(SIGNOFF_REVISIONS))
	@echo "SIGNED OFF: $(filter-out $(OPEN_CONFIGS),$(SIGNOFF_REVISIONS))"
	@echo "OPEN, NOT SIGNED OFF: $(filter $(OPEN_CONFIGS),$(SIGNOFF_REVISIONS))"

.PHONY: signoff

# The hash check on edited copies of a small layout: a changed date passes, any other edit fails
layout-hash-selftest:
	python3 scripts/layout_hash_cases.py tests/cases/layout_hash.txt build/layout_hash_selftest

.PHONY: layout-hash-selftest
