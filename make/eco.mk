# Metal-only revisions ECO1 and A1

# ECO1 is change 1 on the routed database of its base, and A1 is change 2 on the ECO1 database.
# Both build under the folder of the base that OUTLINE, GRADE, POWER and MEMORY select: build/eco1
# and build/a1 for A0's, build/compact/eco1 and build/compact/a1 for the compact derivative's,
# build/m512/eco1 and build/m512/a1 for the derivative m512's, and so on. Each revision is
# synthesized from its own patched sources with the A0 synthesis script and its base's
# constraints, which gives the reference of its equivalence check. The base database is taken as it stands and never rebuilt from here.
A0_DIR ?= $(BUILD_ROOT)/flow
ECO_REVISIONS := eco1 a1
eco_flow = $(BUILD_ROOT)/$(1)/flow
eco_design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(call config_src,$(call stage_config,$(1)))/design.json)

ECO_BASE_eco1 = $(A0_DIR)/final.odb
ECO_BASE_a1 = $(call eco_flow,eco1)/final.odb
ECO_AFTER_a1 = $(call eco_flow,eco1)/final.odb
ECO_SCRIPT_eco1 := flow/eco_change1.tcl
ECO_SCRIPT_a1 := flow/eco_change2.tcl
ECO_COMMON := flow/eco_setup.tcl flow/corners.tcl flow/setup.tcl flow/settings.tcl $(SDC_FILES)
ECO_TIMING_RUNS := func_slow func_typ func_fast shift_slow shift_typ shift_fast

# Synthesis of the patched sources
define eco_synth_rules
synth-$(1): sources-$(call stage_config,$(1))
	$$(MAKE) --no-print-directory FLOW_DIR=$(call eco_flow,$(1)) DESIGN_FILES="$$(call eco_design_files,$(1))" $(call eco_flow,$(1))/1_synth.v

.PHONY: synth-$(1)
endef

define eco_layout_rules
# Change on the routed database before it
$(call eco_flow,$(1))/eco.stamp: $(ECO_AFTER_$(1)) FORCE
	@test -f $(ECO_BASE_$(1)) || { echo "FAIL: no $(ECO_BASE_$(1)) to start $(1) from"; exit 1; }
	$$(call stamp,$(ECO_BASE_$(1)) $(ECO_SCRIPT_$(1)) $(ECO_COMMON) $(LATE_VIEWS),$$(TOOL_VERSIONS) $$(THREADS))

$(call eco_flow,$(1))/final.odb $(call eco_flow,$(1))/final.def $(call eco_flow,$(1))/final.v &: $(call eco_flow,$(1))/eco.stamp
	@echo "== $(1) on $(ECO_BASE_$(1))"
	@mkdir -p $(call eco_flow,$(1))/logs $(call eco_flow,$(1))/reports
	rm -f $(call eco_flow,$(1))/final.odb $(call eco_flow,$(1))/final.def $(call eco_flow,$(1))/final.v
	FLOW_DIR=$(call eco_flow,$(1)) ECO_BASE=$(ECO_BASE_$(1)) $$(RUN_LAYOUT) $(ECO_SCRIPT_$(1)) > $(call eco_flow,$(1))/logs/eco_$(1).log 2>&1 \
	  || { tail -40 $(call eco_flow,$(1))/logs/eco_$(1).log; rm -f $(call eco_flow,$(1))/final.odb; exit 1; }
	@grep -h "^spare \|^net .* spans\|rerouting\|violations:\|markers:" $(call eco_flow,$(1))/logs/eco_$(1).log

# Timing in both modes at the slow, typical and fast corners, one session each
$(call eco_flow,$(1))/reports/final_timing.txt: $(call eco_flow,$(1))/final.odb flow/eco_timing.tcl flow/eco_setup.tcl flow/setup.tcl $(SDC_FILES)
	@echo "== timing of $(1)"
	@for run in $(ECO_TIMING_RUNS); do \
	  FLOW_DIR=$(call eco_flow,$(1)) TIMING_MODE=$$$${run%_*} TIMING_CORNER=$$$${run#*_} $$(RUN_LAYOUT) flow/eco_timing.tcl \
	    > $(call eco_flow,$(1))/logs/final_timing_$$$$run.log 2>&1 || { tail -20 $(call eco_flow,$(1))/logs/final_timing_$$$$run.log; exit 1; }; \
	done
	cat $(patsubst %,$(call eco_flow,$(1))/reports/final_%_summary.txt,$(ECO_TIMING_RUNS)) > $$@
	@cat $$@

# Merged GDS, streamed and checked as for A0
$(call eco_flow,$(1))/final.gds: $(call eco_flow,$(1))/final.def flow/stream_gds.py scripts/check_gds.py
	@echo "== GDS of $(1)"
	klayout -zz -r flow/stream_gds.py -rd def_file=$(call eco_flow,$(1))/final.def -rd gds_file=$$@ -rd top=$(TOP) \
	  -rd tech_file=$(GDS_TECH) -rd lef_files="$(TECH_LEF) $(STD_LEF) $(SRAM_LEF)" -rd cell_gds="$(CELL_GDS)" \
	  > $(call eco_flow,$(1))/logs/stream_gds.log 2>&1 || { tail -20 $(call eco_flow,$(1))/logs/stream_gds.log; rm -f $$@; exit 1; }
	klayout -zz -r scripts/check_gds.py -rd gds_file=$$@ -rd top=$(TOP) > $(call eco_flow,$(1))/logs/check_gds.log 2>&1; \
	  status=$$$$?; cat $(call eco_flow,$(1))/logs/check_gds.log; test $$$$status -eq 0 || { rm -f $$@; exit 1; }

$(1): synth-$(1) $(call eco_flow,$(1))/final.gds $(call eco_flow,$(1))/reports/final_timing.txt

.PHONY: $(1)
endef

# The synthesis call runs make with FLOW_DIR on the revision's folder, where the layout rules
# would stand beside the A0 flow's own rules for the same files.
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_synth_rules,$(revision))))
$(foreach revision,$(ECO_REVISIONS),$(if $(filter $(call eco_flow,$(revision)),$(FLOW_DIR)),,$(eval $(call eco_layout_rules,$(revision)))))

include tools/eco_equiv.mk

# The ECO stages of a derivative with both equivalence proofs and the layer comparisons against
# the derivative's own GDS
compact-eco g125-eco lp-eco m512-eco: %-eco: prove-%_eco1 prove-%_a1 compare-%_eco1 compare-%_a1

# The m512 revisions' design files name the derivative's wrapper
m512-eco: revision-design-selftest

.PHONY: compact-eco g125-eco lp-eco m512-eco

# The grade's setup margin on new paths must stop a stage that misses it: the grade's A1 timed at
# the slow corner with a margin of 1.0 ns, over its worst new path, must fail and name that path.
MARGIN_SELFTEST := build/g125/a1/margin_selftest
eco-margin-selftest: layout-g125_a1
	@rm -rf $(MARGIN_SELFTEST) && mkdir -p $(MARGIN_SELFTEST)
	@echo "== grade A1 timed with a new-path margin of 1.0 ns"
	@FLOW_DIR=$(MARGIN_SELFTEST) TIMING_DB=$(call config_flow,g125_a1)/final.odb TIMING_MODE=func TIMING_CORNER=slow \
	  GRADE=g125 CONSTRAINT_DIR=$(constraints_g125) FLOW_SDC=$(constraints_g125)/flow.sdc ECO_PATH_MARGIN=1.0 \
	  $(RUN_LAYOUT) flow/eco_timing.tcl > $(MARGIN_SELFTEST)/timing.log 2>&1 \
	  && { echo "WRONG: the margin check passed at 1.0 ns"; exit 1; }; \
	  grep -o "new paths keep less than 1.0 ns.*" $(MARGIN_SELFTEST)/timing.log \
	  || { tail -5 $(MARGIN_SELFTEST)/timing.log; echo "WRONG: the stage failed without naming the short paths"; exit 1; }
	@echo "eco-margin-selftest: PASS, the margin check fails as it must"

.PHONY: eco-margin-selftest
