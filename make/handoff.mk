# Hand-off views of each revision

# Each revision is handed off from its own routed database into a folder of its own. The hand-off
# never lays out a revision. It takes the database as it finds it and redoes every view when the
# database's content changes.
HANDOFF_ROOT ?= build/handoff
HANDOFF_REVISIONS := a0 eco1 a1 lp
HANDOFF_FLOW_a0 ?= build/flow
HANDOFF_FLOW_eco1 ?= build/eco1/flow
HANDOFF_FLOW_a1 ?= build/a1/flow
# The low-power layout replaces A0 on a full-mask stepping, so it keeps A0's cell name and is
# handed off into a folder of its own.
HANDOFF_FLOW_lp ?= build/lp/flow
# The compact derivative's views are made under the signed-off cell name in signed/, then
# renamed to its own cell name for the chip.
HANDOFF_FLOW_compact-signed ?= build/compact/flow
COMPACT_CELL := harq_combiner_compact
# Speed grade g125 is A0's design laid out again at its own period, handed off the same way.
HANDOFF_FLOW_g125-signed ?= build/g125/flow
G125_CELL := harq_combiner_g125
# The derivative m512 too. Its routed database names the block harq_combiner, as sign-off read it.
HANDOFF_FLOW_m512-signed ?= build/m512/flow
M512_CELL := $(call config_name,m512)
# The metal-only revisions of both derivatives keep their base's cell name, so each is handed off
# into a folder of its own, signed off and renamed as its base is.
COMPACT_REVISIONS := compact_eco1 compact_a1
G125_REVISIONS := g125_eco1 g125_a1
HANDOFF_FLOW_compact_eco1-signed ?= build/compact/eco1/flow
HANDOFF_FLOW_compact_a1-signed ?= build/compact/a1/flow
HANDOFF_FLOW_g125_eco1-signed ?= build/g125/eco1/flow
HANDOFF_FLOW_g125_a1-signed ?= build/g125/a1/flow
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Final timing runs of each revision's flow, and the database files that they and the views need
HANDOFF_TIMING_RUNS_a0 := func_slow func_fast shift_slow shift_fast
HANDOFF_TIMING_RUNS_eco1 := $(foreach mode,$(HANDOFF_MODES),$(mode)_slow $(mode)_typ $(mode)_fast)
HANDOFF_TIMING_RUNS_a1 := $(HANDOFF_TIMING_RUNS_eco1)
HANDOFF_TIMING_RUNS_lp := $(HANDOFF_TIMING_RUNS_a0)
HANDOFF_TIMING_RUNS_compact-signed := $(HANDOFF_TIMING_RUNS_a0)
HANDOFF_TIMING_RUNS_g125-signed := $(HANDOFF_TIMING_RUNS_a0)
HANDOFF_TIMING_RUNS_m512-signed := $(HANDOFF_TIMING_RUNS_a0)
$(foreach revision,$(COMPACT_REVISIONS) $(G125_REVISIONS), \
  $(eval HANDOFF_TIMING_RUNS_$(revision)-signed := $(HANDOFF_TIMING_RUNS_eco1)))
handoff_database = final.odb final.def final.v final.gds $(sort $(foreach run,$(1),final_$(lastword $(subst _, ,$(run))).spef)) \
  $(patsubst %,logs/final_timing_%.log,$(1))

# Speed grade and constraint folder of each revision
HANDOFF_GRADE_g125-signed := g125
HANDOFF_GRADE_g125_eco1-signed := g125
HANDOFF_GRADE_g125_a1-signed := g125
handoff_grade = $(or $(HANDOFF_GRADE_$(1)),base)
handoff_constraints = $(constraints_$(call handoff_grade,$(1)))

# SRAM views of each revision
# The make's own views follow MEMORY, so the derivative m512 names its 512-word views in every
# tool call, and its hand-off needs no MEMORY=m512.
HANDOFF_KIT_m512-signed = $(call config_views,m512)

# Worst slack of the stand-alone SDC may differ from the flow's final timing by 1% of the grade's
# core period, to the picosecond (0.094 ns at 9.433 ns, 0.080 ns at 8.0 ns). The period is read
# from the flow settings when a recipe needs it.
handoff_period = $(shell printf 'source flow/settings.tcl\nputs $$core_period_ns\n' | GRADE=$(1) OUTLINE=a0 tclsh)
handoff_tolerance = $(shell printf 'puts [format %%.3f [expr {%s / 100.0}]]\n' '$(call handoff_period,$(1))' | tclsh)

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
	$(HANDOFF_KIT_$(1)) FLOW_DIR=$(2) HANDOFF_DIR=$(3) GRADE=$(call handoff_grade,$(1)) CONSTRAINT_DIR=$(call handoff_constraints,$(1)) \
	  $$(RUN_LAYOUT) flow/handoff_abstract.tcl > $(3)/logs/abstract.log 2>&1 \
	  || { tail -20 $(3)/logs/abstract.log; rm -f $(3)/$(TOP).lef $(3)/$(TOP).v $(3)/$(TOP)_power.v; exit 1; }

$(HANDOFF_CORNERS:%=$(3)/$(TOP)_%.spef) &: $(3)/work/database.stamp flow/handoff_parasitics.tcl
	@echo "== $(1): parasitics"
	$(HANDOFF_KIT_$(1)) FLOW_DIR=$(2) HANDOFF_DIR=$(3) GRADE=$(call handoff_grade,$(1)) CONSTRAINT_DIR=$(call handoff_constraints,$(1)) \
	  $$(RUN_LAYOUT) flow/handoff_parasitics.tcl > $(3)/logs/parasitics.log 2>&1 \
	  || { tail -20 $(3)/logs/parasitics.log; rm -f $(HANDOFF_CORNERS:%=$(3)/$(TOP)_%.spef); exit 1; }

# Stand-alone SDC of each mode, with the port budgets' reference registers resolved on the routed block
$(3)/$(TOP)_%.sdc: $(call handoff_constraints,$(1))/%.sdc $(call handoff_constraints,$(1))/common.sdc \
  $(HANDOFF_CORNERS:%=$(3)/$(TOP)_%.spef) flow/handoff_constraints.tcl
	@echo "== $(1): $$* constraints from $(call handoff_constraints,$(1))"
	$(HANDOFF_KIT_$(1)) FLOW_DIR=$(2) HANDOFF_DIR=$(3) HANDOFF_MODE=$$* GRADE=$(call handoff_grade,$(1)) CONSTRAINT_DIR=$(call handoff_constraints,$(1)) \
	  $$(RUN_LAYOUT) flow/handoff_constraints.tcl > $(3)/logs/constraints_$$*.log 2>&1 \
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
	$(HANDOFF_KIT_$(1)) FLOW_DIR=$(2) HANDOFF_DIR=$(3) HANDOFF_CORNER=$$* HANDOFF_SDC=$(3)/work/func_model.sdc \
	  GRADE=$(call handoff_grade,$(1)) CONSTRAINT_DIR=$(call handoff_constraints,$(1)) $$(RUN_LAYOUT) flow/handoff_timing.tcl > $(3)/logs/timing_$$*.log 2>&1 \
	  || { tail -20 $(3)/logs/timing_$$*.log; rm -f $$@; exit 1; }
	@grep "WNS" $(3)/logs/timing_$$*.log

# Static IR drop of each rail at the typical corner
$(3)/reports/ir_drop.txt: $(3)/work/database.stamp $(3)/$(TOP)_func.sdc scripts/check_ir_drop.tcl
	@echo "== $(1): IR drop"
	$(HANDOFF_KIT_$(1)) CHECK_DEF=$(2)/final.def IR_SDC=$(3)/$(TOP)_func.sdc IR_REPORT=$$@ \
	  openroad -no_splash -threads $(THREADS) -exit scripts/check_ir_drop.tcl > $(3)/logs/ir_drop.log 2>&1 \
	  || { tail -20 $(3)/logs/ir_drop.log; rm -f $$@; exit 1; }
	@cat $$@

# Time each stand-alone SDC in a session of its own, from the netlist and the flow's SPEF, against
# the flow's final timing of the same mode and corner.
$(3)/reports/sdc_check.txt: $(3)/work/database.stamp $(HANDOFF_MODES:%=$(3)/$(TOP)_%.sdc) scripts/check_handoff_sdc.tcl
	@echo "== $(1): stand-alone SDC against the final timing"
	@rm -f $$@ $$@.part; for run in $(HANDOFF_TIMING_RUNS_$(1)); do \
	  mode=$$$${run%_*}; corner=$$$${run#*_}; log=$(3)/logs/sdc_check_$$$$run.log; \
	  $(HANDOFF_KIT_$(1)) CHECK_TOP=$(TOP) CHECK_MODE=$$$$mode CHECK_CORNER=$$$$corner CHECK_SDC=$(3)/$(TOP)_$$$$mode.sdc \
	  CHECK_NETLIST=$(2)/final.v CHECK_SPEF=$(2)/final_$$$$corner.spef CHECK_FLOW_LOG=$(2)/logs/final_timing_$$$$run.log \
	  CHECK_TOLERANCE=$$(call handoff_tolerance,$(call handoff_grade,$(1))) CHECK_REPORT=$(3)/reports/timing_$$$$run.txt \
	    sta -no_splash -threads $(THREADS) -exit scripts/check_handoff_sdc.tcl > $$$$log 2>&1; status=$$$$?; \
	  grep -h "^FAIL\|^Warning\|^Error\|^check_handoff_sdc" $$$$log | tee -a $$@.part; \
	  test $$$$status -eq 0 || { rm -f $$@.part; exit 1; }; \
	done; mv $$@.part $$@

handoff-$(1): $(call handoff_views,$(3)) $(3)/reports/ir_drop.txt $(3)/reports/sdc_check.txt scripts/check_handoff.tcl
	tclsh scripts/check_handoff.tcl $(TOP) $(2)/final.def $(call handoff_views,$(3))
endef
$(foreach revision,$(HANDOFF_REVISIONS), \
  $(eval $(call handoff_rules,$(revision),$(HANDOFF_FLOW_$(revision)),$(HANDOFF_ROOT)/$(revision))))
$(foreach revision,compact g125 m512 $(COMPACT_REVISIONS) $(G125_REVISIONS), \
  $(eval $(call handoff_rules,$(revision)-signed,$(HANDOFF_FLOW_$(revision)-signed),$(HANDOFF_ROOT)/$(revision)/signed)))

# Views under a cell name of their own
# The compact derivative, speed grade g125, the derivative m512 and the metal-only revisions are
# signed off as harq_combiner. Each view of their signed/ folder is renamed to the chip's cell
# name: the GDS top cell by the layout viewer, the LEF macro, Liberty cell and library, netlist
# module, SPEF design and SDC design by name. The renamed GDS must equal the signed-off one on every layer, and the
# view check then reads every name.
renamed_views = $(patsubst $(1)/signed/$(TOP)%,$(1)/$(2)%,$(call handoff_views,$(1)/signed))

# Rules of one renamed revision: $(1) its name, $(2) its cell name, $(3) its hand-off folder, $(4) a
# check of its own, run after the others
define renamed_rules
$(3)/$(2).gds: $(3)/signed/$(TOP).gds scripts/rename_gds.py
	klayout -zz -r scripts/rename_gds.py -rd input=$$< -rd output=$$@ -rd old=$(TOP) -rd new=$(2) \
	  > $(3)/logs/rename_gds.log 2>&1 || { cat $(3)/logs/rename_gds.log; rm -f $$@; exit 1; }
	@cat $(3)/logs/rename_gds.log

$(3)/$(2)%: $(3)/signed/$(TOP)% scripts/rename_views.py
	python3 scripts/rename_views.py $$< $$@ $(TOP) $(2)

$(3)/reports/gds_layers.txt: $(3)/signed/$(TOP).gds $(3)/$(2).gds scripts/compare_layers.py
	@echo "== renamed GDS against the signed-off GDS, every layer"
	@mkdir -p $$(@D)
	klayout -b -r scripts/compare_layers.py -rd old=$(3)/signed/$(TOP).gds -rd new=$(3)/$(2).gds \
	  -rd top=$(TOP) -rd new_top=$(2) -rd allow=none -rd layer_props=$$(LAYER_PROPS) -rd threads=$$(THREADS) \
	  > $$@.part 2>&1; status=$$$$?; cat $$@.part; test $$$$status -eq 0 && grep -q "^compare_layers: PASS" $$@.part || { rm -f $$@.part; exit 1; }
	mv $$@.part $$@

# The renamed stand-alone SDC, timed in a fresh session on the renamed netlist, against the flow's
# final timing. That timing read the flow's own SPEF, whose capacitance is not scaled by corner as
# the hand-off SPEF's is (C_UNIT), so the check reads a renamed copy of the flow's SPEF.
$(3)/work/final_%.spef: $(HANDOFF_FLOW_$(1)-signed)/final_%.spef scripts/rename_views.py
	@mkdir -p $$(@D)
	python3 scripts/rename_views.py $$< $$@ $(TOP) $(2)

$(3)/reports/sdc_check.txt: $(call renamed_views,$(3),$(2)) scripts/check_handoff_sdc.tcl \
  $(sort $(foreach run,$(HANDOFF_TIMING_RUNS_$(1)-signed),$(3)/work/final_$(lastword $(subst _, ,$(run))).spef))
	@echo "== $(1): renamed stand-alone SDC against the final timing"
	@mkdir -p $$(@D) $(3)/logs && rm -f $$@ $$@.part; for run in $(HANDOFF_TIMING_RUNS_$(1)-signed); do \
	  mode=$$$${run%_*}; corner=$$$${run#*_}; log=$(3)/logs/sdc_check_$$$$run.log; \
	  $(HANDOFF_KIT_$(1)-signed) CHECK_TOP=$(2) CHECK_MODE=$$$$mode CHECK_CORNER=$$$$corner CHECK_SDC=$(3)/$(2)_$$$$mode.sdc \
	  CHECK_NETLIST=$(3)/$(2).v CHECK_SPEF=$(3)/work/final_$$$$corner.spef \
	  CHECK_FLOW_LOG=$(HANDOFF_FLOW_$(1)-signed)/logs/final_timing_$$$$run.log \
	  CHECK_TOLERANCE=$$(call handoff_tolerance,$(call handoff_grade,$(1)-signed)) CHECK_REPORT=$(3)/reports/timing_$$$$run.txt \
	    sta -no_splash -threads $$(THREADS) -exit scripts/check_handoff_sdc.tcl > $$$$log 2>&1; status=$$$$?; \
	  grep -h "^FAIL\|^Warning\|^Error\|^check_handoff_sdc" $$$$log | tee -a $$@.part; \
	  test $$$$status -eq 0 || { rm -f $$@.part; exit 1; }; \
	done; mv $$@.part $$@

handoff-$(1): handoff-$(1)-signed $(call renamed_views,$(3),$(2)) $(3)/reports/gds_layers.txt \
  $(3)/reports/sdc_check.txt scripts/check_handoff.tcl scripts/check_gds_name.py
	@mkdir -p $(3)/reports
	cp $(3)/signed/reports/ir_drop.txt $(3)/reports/
	tclsh scripts/check_handoff.tcl $(2) $(HANDOFF_FLOW_$(1)-signed)/final.def $(call renamed_views,$(3),$(2))
	klayout -zz -r scripts/check_gds_name.py -rd gds=$(3)/$(2).gds -rd top=$(2) -rd old=$(TOP)
	$(4)

$(3)/logs:
	mkdir -p $$@
$(call renamed_views,$(3),$(2)): | $(3)/logs
endef
$(foreach revision,compact $(COMPACT_REVISIONS), \
  $(eval $(call renamed_rules,$(revision),$(COMPACT_CELL),$(HANDOFF_ROOT)/$(revision))))
$(eval $(call renamed_rules,m512,$(M512_CELL),$(HANDOFF_ROOT)/m512))

# Speed grade g125 against A0's pins and its own period
# The grade and its revisions keep A0's outline and pins, so each LEF must match A0's hand-off LEF
# in every pin but for the macro name. Each functional SDC must run clk_core at the grade's period,
# and the minimum_period of every timing view must fit in it.
G125_HANDOFF := $(HANDOFF_ROOT)/g125
A0_HANDOFF_LEF := $(HANDOFF_ROOT)/a0/$(TOP).lef
grade_views_check = python3 scripts/check_grade_views_handoff.py --cell $(G125_CELL) --period $(call handoff_period,g125) \
  --lef $(1) --reference-lef $(A0_HANDOFF_LEF) --liberty $(2) --sdc $(3) --model-sdc $(4)
g125_check = $(call grade_views_check,$(1)/$(G125_CELL).lef,$(HANDOFF_CORNERS:%=$(1)/$(G125_CELL)_%.lib), \
  $(1)/$(G125_CELL)_func.sdc,$(1)/signed/work/func_model.sdc) \
  > $(1)/reports/grade_views.txt 2>&1; status=$$?; cat $(1)/reports/grade_views.txt; exit $$status
$(foreach revision,g125 $(G125_REVISIONS), \
  $(eval $(call renamed_rules,$(revision),$(G125_CELL),$(HANDOFF_ROOT)/$(revision),$$(call g125_check,$(HANDOFF_ROOT)/$(revision)))))
$(addprefix handoff-,g125 $(G125_REVISIONS)): $(A0_HANDOFF_LEF) scripts/check_grade_views_handoff.py

# The grade check on bad views
# Each case must fail with its own message: the grade's LEF with clk_core moved, the functional SDC with
# clk_core back at A0's period, and A0's slow timing view. The slow view is also written again from
# an SDC at A0's period, to show how little of the SDC period the Liberty keeps.
SELFTEST_ROOT := build/handoff_selftest/g125
G125_VIEWS = $(call renamed_views,$(G125_HANDOFF),$(G125_CELL))
handoff-g125-selftest: $(G125_VIEWS) $(A0_HANDOFF_LEF) $(HANDOFF_ROOT)/a0/$(TOP)_slow.lib \
  scripts/check_grade_views_handoff.py scripts/rename_views.py flow/handoff_timing.tcl
	@rm -rf $(SELFTEST_ROOT) && mkdir -p $(SELFTEST_ROOT)/work
	@echo "== selftest: clk_core pin moved by 0.48 um"
	awk '/^ *PIN clk_core *$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved = 1 } \
	  /^ *END clk_core *$$/ { pin = 0 } { print }' $(G125_HANDOFF)/$(G125_CELL).lef > $(SELFTEST_ROOT)/moved_pin.lef
	@echo "== selftest: functional SDC at A0's period"
	sed 's/^\(create_clock -name clk_core -period \)[0-9.]*/\1$(call handoff_period,base)/' \
	  $(G125_HANDOFF)/$(G125_CELL)_func.sdc > $(SELFTEST_ROOT)/$(G125_CELL)_func.sdc
	sed 's/^\(create_clock -name clk_core -period \)[0-9.]*/\1$(call handoff_period,base)/' \
	  $(G125_HANDOFF)/signed/work/func_model.sdc > $(SELFTEST_ROOT)/work/func_model.sdc
	@echo "== selftest: slow timing view written at A0's period"
	ln -sf $(abspath $(G125_HANDOFF)/signed/$(TOP)_slow.spef) $(SELFTEST_ROOT)/$(TOP)_slow.spef
	FLOW_DIR=$(HANDOFF_FLOW_g125-signed) HANDOFF_DIR=$(SELFTEST_ROOT) HANDOFF_CORNER=slow HANDOFF_SDC=$(SELFTEST_ROOT)/work/func_model.sdc \
	  GRADE=g125 CONSTRAINT_DIR=$(constraints_g125) $(RUN_LAYOUT) flow/handoff_timing.tcl > $(SELFTEST_ROOT)/timing_slow.log 2>&1 \
	  || { tail -20 $(SELFTEST_ROOT)/timing_slow.log; exit 1; }
	@grep "WNS" $(SELFTEST_ROOT)/timing_slow.log
	@echo "selftest: the slow view written at $(call handoff_period,base) ns differs from the one at $(call handoff_period,g125) ns in" \
	  "$$(diff $(SELFTEST_ROOT)/$(TOP)_slow.lib $(G125_HANDOFF)/signed/$(TOP)_slow.lib | grep -c '^<') of $$(wc -l < $(SELFTEST_ROOT)/$(TOP)_slow.lib) lines"
	@diff $(SELFTEST_ROOT)/$(TOP)_slow.lib $(G125_HANDOFF)/signed/$(TOP)_slow.lib | head -8 || true
	python3 scripts/rename_views.py $(SELFTEST_ROOT)/$(TOP)_slow.lib $(SELFTEST_ROOT)/$(G125_CELL)_slow.lib $(TOP) $(G125_CELL)
	@echo "== selftest: A0's slow timing view under the grade's cell name"
	python3 scripts/rename_views.py $(HANDOFF_ROOT)/a0/$(TOP)_slow.lib $(SELFTEST_ROOT)/a0_slow.lib $(TOP) $(G125_CELL)
	@good_libs="$(HANDOFF_CORNERS:%=$(G125_HANDOFF)/$(G125_CELL)_%.lib)"; \
	for case in moved_pin sdc_period a0_liberty; do \
	  lef=$(G125_HANDOFF)/$(G125_CELL).lef; libs=$$good_libs; sdc=$(G125_HANDOFF)/$(G125_CELL)_func.sdc; model=$(G125_HANDOFF)/signed/work/func_model.sdc; \
	  case $$case in \
	    moved_pin) lef=$(SELFTEST_ROOT)/moved_pin.lef; expect="FAIL: pin clk_core differs from A0's";; \
	    sdc_period) sdc=$(SELFTEST_ROOT)/$(G125_CELL)_func.sdc; model=$(SELFTEST_ROOT)/work/func_model.sdc; \
	      libs="$(SELFTEST_ROOT)/$(G125_CELL)_slow.lib $(filter-out %_slow.lib,$(HANDOFF_CORNERS:%=$(G125_HANDOFF)/$(G125_CELL)_%.lib))"; \
	      expect="FAIL: $(SELFTEST_ROOT)/$(G125_CELL)_func.sdc gives clk_core a period of $(call handoff_period,base) ns";; \
	    a0_liberty) libs=$(SELFTEST_ROOT)/a0_slow.lib; expect="FAIL: $(SELFTEST_ROOT)/a0_slow.lib needs clk_core at";; \
	  esac; \
	  $(call grade_views_check,$$lef,$$libs,$$sdc,$$model) > $(SELFTEST_ROOT)/$$case.txt 2>&1; status=$$?; \
	  line=$$(grep -F "$$expect" $(SELFTEST_ROOT)/$$case.txt | head -1); \
	  if [ $$status -ne 0 ] && [ -n "$$line" ]; then echo "selftest $$case: fails as it must, $$line"; \
	  else cat $(SELFTEST_ROOT)/$$case.txt; echo "selftest $$case: FAIL, the check did not fail with '$$expect'"; exit 1; fi; \
	done
	@echo "selftest: 3 bad cases fail as they must"

# Metal-only revisions and the low-power layout against their base's pins
# A metal-only revision must keep its base's macro size, pins and obstructions, and so must the
# low-power layout keep A0's, so each hand-off LEF is compared with the base's own, and the
# hand-off waits for that LEF.
HANDOFF_BASE_lp := a0
HANDOFF_BASE_eco1 := a0
HANDOFF_BASE_a1 := a0
HANDOFF_BASE_compact_eco1 := compact
HANDOFF_BASE_compact_a1 := compact
HANDOFF_BASE_g125_eco1 := g125
HANDOFF_BASE_g125_a1 := g125
HANDOFF_CELL_a0 := $(TOP)
HANDOFF_CELL_compact := $(COMPACT_CELL)
HANDOFF_CELL_g125 := $(G125_CELL)
# Hand-off LEF of a folder: $(1) the folder's name, $(2) the base whose cell name it carries
handoff_lef = $(HANDOFF_ROOT)/$(1)/$(HANDOFF_CELL_$(2)).lef

# Rules of one metal-only revision, $(1)
define base_lef_rules
$(HANDOFF_ROOT)/$(1)/reports/base_lef.txt: $(call handoff_lef,$(1),$(HANDOFF_BASE_$(1))) \
  $(call handoff_lef,$(HANDOFF_BASE_$(1)),$(HANDOFF_BASE_$(1))) scripts/compare_lef.py
	@echo "== $(1): LEF against $$(word 2,$$^)"
	@mkdir -p $$(@D)
	python3 scripts/compare_lef.py $$(word 2,$$^) $$< > $$@.part 2>&1; status=$$$$?; cat $$@.part; \
	  test $$$$status -eq 0 && grep -q "^compare_lef: PASS" $$@.part || { rm -f $$@.part; exit 1; }
	mv $$@.part $$@

handoff-$(1): $(HANDOFF_ROOT)/$(1)/reports/base_lef.txt
endef
$(foreach revision,eco1 a1 lp $(COMPACT_REVISIONS) $(G125_REVISIONS),$(eval $(call base_lef_rules,$(revision))))

# The LEF comparison on bad copies
# A0's hand-off LEF is edited three ways, and each copy must fail against the original with exactly
# one difference of its own. An empty and a missing LEF must fail too, and an unedited copy must pass.
LEF_SELFTEST_ROOT := build/handoff_selftest/lef
handoff-lef-selftest: $(A0_HANDOFF_LEF) scripts/compare_lef.py
	@rm -rf $(LEF_SELFTEST_ROOT) && mkdir -p $(LEF_SELFTEST_ROOT)
	cp $(A0_HANDOFF_LEF) $(LEF_SELFTEST_ROOT)/same.lef
	@echo "== selftest: clk_core pin rectangle moved by 0.48 um"
	awk '/^ *PIN clk_core *$$/ { pin = 1 } pin && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved = 1 } \
	  /^ *END clk_core *$$/ { pin = 0 } { print }' $(A0_HANDOFF_LEF) > $(LEF_SELFTEST_ROOT)/moved_pin.lef
	@echo "== selftest: Metal3 obstruction removed"
	awk '/^ *OBS *$$/ { obs = 1 } obs && $$1 == "LAYER" { layer = $$2 } \
	  obs && layer == "Metal3" && $$1 == "RECT" && !removed { removed = 1; next } { print }' $(A0_HANDOFF_LEF) > $(LEF_SELFTEST_ROOT)/removed_obstruction.lef
	@echo "== selftest: clk_core pin on another layer"
	awk '/^ *PIN clk_core *$$/ { pin = 1 } pin && $$1 == "LAYER" && !changed { $$0 = "      LAYER " ($$2 == "Metal3" ? "Metal2" : "Metal3") " ;"; changed = 1 } \
	  /^ *END clk_core *$$/ { pin = 0 } { print }' $(A0_HANDOFF_LEF) > $(LEF_SELFTEST_ROOT)/pin_layer.lef
	: > $(LEF_SELFTEST_ROOT)/empty.lef
	@for case in same moved_pin removed_obstruction pin_layer empty missing; do \
	  case $$case in \
	    same) expect="";; \
	    moved_pin) expect="^FAIL: pin clk_core: [^ ]+ RECT .* moved to RECT ";; \
	    removed_obstruction) expect="^FAIL: obstruction: the base's Metal3 RECT .* is missing$$";; \
	    pin_layer) expect="^FAIL: pin clk_core: RECT .* is on layer [^ ]+, the base has it on ";; \
	    empty) expect="^FAIL: $(LEF_SELFTEST_ROOT)/empty.lef is empty$$";; \
	    missing) expect="^FAIL: cannot read $(LEF_SELFTEST_ROOT)/missing.lef";; \
	  esac; \
	  python3 scripts/compare_lef.py $(A0_HANDOFF_LEF) $(LEF_SELFTEST_ROOT)/$$case.lef > $(LEF_SELFTEST_ROOT)/$$case.txt 2>&1; status=$$?; \
	  failures=$$(grep -c "^FAIL:" $(LEF_SELFTEST_ROOT)/$$case.txt); \
	  if [ -z "$$expect" ]; then \
	    if [ $$status -eq 0 ] && [ $$failures -eq 0 ] && grep -q "^compare_lef: PASS" $(LEF_SELFTEST_ROOT)/$$case.txt; then \
	      echo "selftest $$case: passes as it must"; \
	    else cat $(LEF_SELFTEST_ROOT)/$$case.txt; echo "selftest $$case: FAIL, the unedited copy did not pass"; exit 1; fi; \
	    continue; \
	  fi; \
	  line=$$(grep -E "$$expect" $(LEF_SELFTEST_ROOT)/$$case.txt | head -1); \
	  if [ $$status -ne 0 ] && [ $$failures -eq 1 ] && [ -n "$$line" ] && grep -q "^compare_lef: FAIL" $(LEF_SELFTEST_ROOT)/$$case.txt; then \
	    echo "selftest $$case: fails as it must, $$line"; \
	  else cat $(LEF_SELFTEST_ROOT)/$$case.txt; echo "selftest $$case: FAIL, the comparison did not fail with exactly '$$expect'"; exit 1; fi; \
	done
	@echo "selftest: 5 bad cases fail as they must"

# The low-power layout's power
# Power is the goal of lp, so its hand-off adds the workload's power at the typical corner by the
# flow's estimate of the routed layout, with the table by instance and by class. The estimate
# reads about 0.4 mW under sign-off's figure (run lp-3), which the integration notes give.
LP_POWER_REPORTS := $(addprefix $(HANDOFF_ROOT)/lp/reports/,power.tsv power_summary.tsv power_classes.txt)
$(LP_POWER_REPORTS) &: $(HANDOFF_ROOT)/lp/work/database.stamp
	@echo "== lp: power of the workload"
	$(MAKE) --no-print-directory POWER=lp FLOW_DIR=$(HANDOFF_FLOW_lp) power-estimate POWER_STAGE=final
	@mkdir -p $(HANDOFF_ROOT)/lp/reports
	cp $(HANDOFF_FLOW_lp)/reports/power_final.tsv $(HANDOFF_ROOT)/lp/reports/power.tsv
	cp $(HANDOFF_FLOW_lp)/reports/power_final_summary.tsv $(HANDOFF_ROOT)/lp/reports/power_summary.tsv
	cp $(HANDOFF_FLOW_lp)/reports/power_final_classes.txt $(HANDOFF_ROOT)/lp/reports/power_classes.txt

handoff-lp: $(LP_POWER_REPORTS)

# Derivative m512: its SRAMs and power
# The renamed GDS must place the kit's 512-word macro sixteen times with every shape of its own.
# Sign-off's power figures and classes must come from the layout handed off. The SRAMs are
# counted from the workload's accesses as well, since sign-off prices each half's enables by the
# product of their duties, and the IR drop is taken again at the counted power.
M512_HANDOFF := $(HANDOFF_ROOT)/m512
M512_MACROS := 16
HANDOFF_SIGNOFF_m512 ?= build/signoff/$(M512_CELL)
M512_FLOW_REPORTS = $(HANDOFF_FLOW_m512-signed)/reports
M512_POWER_REPORTS := $(addprefix $(M512_HANDOFF)/reports/,power_signoff.txt power_classes.txt \
  sram_power.txt sram_power.tsv ir_drop_counted.txt)
m512_sub_make = $(MAKE) --no-print-directory CONFIG=m512 SRAM_FLOW_DIR=$(HANDOFF_FLOW_m512-signed) SIGNOFF_RUN_DIR=$(HANDOFF_SIGNOFF_m512)

$(M512_HANDOFF)/reports/gds_macros.txt: $(M512_HANDOFF)/$(M512_CELL).gds scripts/check_gds_macros.py
	@echo "== m512: SRAM layouts in the GDS"
	@mkdir -p $(@D)
	klayout -zz -r scripts/check_gds_macros.py -rd gds=$< -rd top=$(M512_CELL) -rd macro=$(call config_sram,m512) \
	  -rd macro_gds=$(SRAM_KIT)/gds/$(call config_sram,m512).gds -rd count=$(M512_MACROS) > $@.part 2>&1; \
	  status=$$?; cat $@.part; test $$status -eq 0 && grep -q "^check_gds_macros: PASS" $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

$(M512_HANDOFF)/reports/power_signoff.txt: $(M512_HANDOFF)/signed/work/database.stamp $(HANDOFF_SIGNOFF_m512)/report.json \
  scripts/signoff_power.py
	@echo "== m512: sign-off's power"
	@mkdir -p $(@D)
	python3 scripts/signoff_power.py $(HANDOFF_SIGNOFF_m512)/report.json $(HANDOFF_FLOW_m512-signed)/final.def $@

$(M512_HANDOFF)/reports/power_classes.txt: $(M512_HANDOFF)/reports/power_signoff.txt scripts/power_classes.py
	@echo "== m512: sign-off's power by class"
	python3 scripts/power_classes.py show $(HANDOFF_SIGNOFF_m512)/power/instances.tsv --report $(HANDOFF_SIGNOFF_m512)/report.json \
	  --netlist $(HANDOFF_FLOW_m512-signed)/final.v --activity $(HANDOFF_SIGNOFF_m512)/activity/activity.tcl > $@.part 2>&1; \
	  status=$$?; grep -v "^clk_[a-z]*: enable register without" $@.part | tail -22; \
	  test $$status -eq 0 && grep -q "^power_classes: PASS" $@.part || { rm -f $@.part; exit 1; }
	mv $@.part $@

# Count the SRAM accesses only from a make whose FLOW_DIR is not the derivative's. In that make
# the layout stages stand behind the count's netlist, and their stamps, written at another
# THREADS, would start the layout again.
$(M512_HANDOFF)/reports/sram_power.txt $(M512_HANDOFF)/reports/sram_power.tsv &: $(M512_HANDOFF)/reports/power_signoff.txt
	@test "$(abspath $(FLOW_DIR))" != "$(abspath $(HANDOFF_FLOW_m512-signed))" \
	  || { echo "FAIL: run the hand-off of m512 without MEMORY=m512 or FLOW_DIR=$(HANDOFF_FLOW_m512-signed)"; exit 1; }
	@echo "== m512: SRAM power by counted accesses"
	$(m512_sub_make) sram-power
	cp $(M512_FLOW_REPORTS)/sram_power.txt $(M512_FLOW_REPORTS)/sram_power.tsv $(M512_HANDOFF)/reports/

$(M512_HANDOFF)/reports/ir_drop_counted.txt: $(M512_HANDOFF)/reports/sram_power.tsv $(M512_HANDOFF)/signed/$(TOP)_func.sdc \
  scripts/check_ir_drop.tcl
	$(m512_sub_make) IR_HANDOFF_DIR=$(M512_HANDOFF)/signed ir-drop-counted
	cp $(M512_FLOW_REPORTS)/ir_drop_counted.txt $@

# Clock insertion delay at the slow and fast corners, for the integration notes
m512_sram_lib = $(SRAM_KIT)/lib/$(call config_sram,m512)_$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C).lib
M512_CLOCK_REPORTS := $(M512_HANDOFF)/reports/clocks_slow.txt $(M512_HANDOFF)/reports/clocks_fast.txt
$(M512_CLOCK_REPORTS): $(M512_HANDOFF)/reports/clocks_%.txt: $(M512_HANDOFF)/signed/work/database.stamp scripts/report_clocks.tcl
	@echo "== m512: clocks report, $* corner"
	@mkdir -p $(@D) $(M512_HANDOFF)/work $(M512_HANDOFF)/logs
	$(call config_views,m512) CHECK_DEF=$(HANDOFF_FLOW_m512-signed)/final.def CLOCK_CORNER=$* CLOCK_SDC=$(constraints_base)/func.sdc \
	  STD_LIB=$(if $(filter slow,$*),$(STD_LIB_SLOW),$(STD_LIB_FAST)) SRAM_LIB=$(call m512_sram_lib,$*) \
	  CLOCK_SPEF=$(M512_HANDOFF)/work/clocks_$*.spef CLOCK_ARRIVALS=$(M512_HANDOFF)/work/clock_arrivals_$*.txt \
	  openroad -no_splash -threads $(THREADS) -exit scripts/report_clocks.tcl > $(M512_HANDOFF)/logs/clocks_$*.log 2>&1 \
	  || { tail -20 $(M512_HANDOFF)/logs/clocks_$*.log; rm -f $(M512_HANDOFF)/work/clocks_$*.spef; exit 1; }
	rm -f $(M512_HANDOFF)/work/clocks_$*.spef
	grep -v "^\[\|^$$" $(M512_HANDOFF)/logs/clocks_$*.log | tee $@

handoff-m512: $(M512_HANDOFF)/reports/gds_macros.txt $(M512_POWER_REPORTS) $(M512_CLOCK_REPORTS)

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS) compact $(COMPACT_REVISIONS) g125 $(G125_REVISIONS) m512)

.PHONY: handoff handoff-g125-selftest handoff-lef-selftest \
  $(addprefix handoff-,$(HANDOFF_REVISIONS) $(foreach revision,compact g125 m512 $(COMPACT_REVISIONS) $(G125_REVISIONS),$(revision) $(revision)-signed))
