# Layer comparison of the revisions' GDS, and the spare-cell maps

# A metal-only revision may change Metal1 to Metal5 and Via1 to Via4 and nothing else. Each
# comparison holds a revision's GDS against its own base's (A0's or a derivative's) and leaves its
# report in the base's compare folder, as layers_STAGE.txt. It waits for the revision's layout and
# reads no other base's files.
COMPARE_DIR ?= $(BUILD_ROOT)/compare
COMPARE_GDS_a0 ?= $(FLOW_DIR)/final.gds
LAYER_PROPS := $(PLATFORM)/sg13g2.lyp

compare_layers = klayout -b -r scripts/compare_layers.py -rd old=$(1) -rd new=$(2) -rd top=$(TOP) \
  -rd layer_props=$(LAYER_PROPS) -rd threads=$(THREADS)

# $(1) configuration
define compare_rules
compare-$(1): layout-$(1)
	@echo "== layers of $(1) against $(call config_base,$(1))"
	@mkdir -p $(config_root_$(call config_base,$(1)))/compare
	@$$(call compare_layers,$(call config_flow,$(call config_base,$(1)))/final.gds,$(call config_flow,$(1))/final.gds) \
	  > $(config_root_$(call config_base,$(1)))/compare/layers_$(call config_stage,$(1)).txt 2>&1; \
	  status=$$$$?; cat $(config_root_$(call config_base,$(1)))/compare/layers_$(call config_stage,$(1)).txt; \
	  echo "report in $(config_root_$(call config_base,$(1)))/compare/layers_$(call config_stage,$(1)).txt"; exit $$$$status

.PHONY: compare-$(1)
endef
$(foreach config,$(ECO_CONFIGS),$(eval $(call compare_rules,$(config))))

# Edited copies of the A0 GDS, each of which must give its expected result and name its expected
# layer or cause, in a FAIL line where it must fail. The copies are removed once all cases agree.
COMPARE_CASES := tests/cases/compare_layers.txt
COMPARE_SELFTEST := $(COMPARE_DIR)/selftest
compare-selftest:
	@echo "== layer comparison self-test on $(COMPARE_GDS_a0)"
	@rm -rf $(COMPARE_SELFTEST) && mkdir -p $(COMPARE_SELFTEST)
	klayout -b -r scripts/compare_cases.py -rd gds=$(COMPARE_GDS_a0) -rd top=$(TOP) -rd cases=$(COMPARE_CASES) \
	  -rd out=$(COMPARE_SELFTEST) > $(COMPARE_SELFTEST)/cases.log 2>&1 || { cat $(COMPARE_SELFTEST)/cases.log; exit 1; }
	@bad=0; total=0; \
	while read name expected token gds; do \
	  total=$$((total + 1)); report=$(COMPARE_SELFTEST)/$$name.txt; \
	  $(call compare_layers,$(COMPARE_GDS_a0),$$gds) > $$report 2>&1; status=$$?; \
	  result=PASS; test $$status -eq 0 || result=FAIL; \
	  if [ $$expected = FAIL ]; then grep -q "^FAIL:.*$$token" $$report; else grep -qF -- "$$token" $$report; fi; \
	  shown=$$?; verdict=ok; \
	  if [ $$result != $$expected ] || [ $$shown -ne 0 ]; then verdict=WRONG; bad=$$((bad + 1)); fi; \
	  echo "case $$name: expected $$expected, got $$result (status $$status), '$$token' shown: $$([ $$shown -eq 0 ] && echo yes || echo no), $$verdict"; \
	  grep " XOR \|^FAIL:\|^compare_layers" $$report | sed 's/^/    /'; \
	done < $(COMPARE_SELFTEST)/cases.txt; \
	if [ $$total -eq 0 ] || [ $$bad -ne 0 ]; then echo "compare-selftest: FAIL, $$bad of $$total cases wrong"; exit 1; fi; \
	rm -f $(COMPARE_SELFTEST)/*.gds; echo "compare-selftest: PASS, $$total cases"

# Spare-cell maps from each revision's routed DEF, with the picture drawn by the layout viewer.
# The viewer runs without a screen, and a time limit stops it should the script not reach its end.
SPARE_FLOW_a0 ?= $(FLOW_DIR)
$(foreach config,$(filter-out a0,$(CONFIGS)),$(eval SPARE_FLOW_$(config) ?= $(call config_flow,$(config))))
SPARE_NAME_a0 := A0
SPARE_NAME_eco1 := ECO1
SPARE_NAME_a1 := A1
SPARE_NAME_compact := Compact
SPARE_NAME_compact_eco1 := Compact ECO1
SPARE_NAME_compact_a1 := Compact A1
SPARE_NAME_g125 := g125
SPARE_NAME_g125_eco1 := g125 ECO1
SPARE_NAME_g125_a1 := g125 A1
SPARE_NAME_lp := lp
SPARE_NAME_lp_eco1 := lp ECO1
SPARE_NAME_lp_a1 := lp A1
SPARE_NAME_m512 := m512
SPARE_NAME_m512_eco1 := m512 ECO1
SPARE_NAME_m512_a1 := m512 A1
SPARE_LOGS := $(COMPARE_DIR)/logs

# Run the map script: $(1) DEF, $(2) revision name, $(3) document, $(4) table, $(5) picture, $(6) log
spare_map = CHECK_DEF=$(1) SPARE_REVISION='$(2)' SPARE_DOC=$(3) SPARE_CSV=$(4) SPARE_IMAGE=$(5) QT_QPA_PLATFORM=offscreen \
  timeout 900 openroad -no_splash -gui -threads $(THREADS) scripts/spare_map.tcl > $(6) 2>&1 \
  || { grep -v "^\[INFO" $(6) | tail -20; exit 1; }; \
  grep -v "^\[INFO\|^\[WARNING GUI\|QStandardPaths\|propagateSizeHints\|^$$" $(6); :

$(addprefix spare-map-,$(CONFIGS)): spare-map-%:
	@echo "== spare map of $(SPARE_NAME_$*) from $(SPARE_FLOW_$*)/final.def"
	@test -f $(SPARE_FLOW_$*)/final.def || { echo "FAIL: no $(SPARE_FLOW_$*)/final.def"; exit 1; }
	@mkdir -p $(SPARE_LOGS) doc/images
	@$(call spare_map,$(SPARE_FLOW_$*)/final.def,$(SPARE_NAME_$*),doc/spare_map_$*.rst,doc/spare_map_$*.csv,doc/images/spares_$*.png,$(SPARE_LOGS)/spare_map_$*.log)

# Spares of the A0 DEF connected by script as an ECO would, which the map must find used, and
# no others.
SPARE_SELFTEST := $(COMPARE_DIR)/spare_selftest
spare-map-selftest:
	@echo "== spare map self-test on $(SPARE_FLOW_a0)/final.def"
	@rm -rf $(SPARE_SELFTEST) && mkdir -p $(SPARE_SELFTEST)
	@CHECK_DEF=$(SPARE_FLOW_a0)/final.def SPARE_TEST_DEF=$(SPARE_SELFTEST)/connected.def SPARE_TEST_LIST=$(SPARE_SELFTEST)/expected.txt \
	  openroad -no_splash -threads $(THREADS) -exit tests/cases/spare_connect.tcl > $(SPARE_SELFTEST)/connect.log 2>&1 \
	  || { tail -20 $(SPARE_SELFTEST)/connect.log; exit 1; }
	@grep -v "^\[INFO" $(SPARE_SELFTEST)/connect.log
	@$(call spare_map,$(SPARE_SELFTEST)/connected.def,TEST,$(SPARE_SELFTEST)/spare_map.rst,$(SPARE_SELFTEST)/spare_map.csv,$(SPARE_SELFTEST)/spares.png,$(SPARE_SELFTEST)/spare_map.log)
	@awk -F, 'NR > 1 && $$9 == "yes" { print $$2 }' $(SPARE_SELFTEST)/spare_map.csv | sort > $(SPARE_SELFTEST)/found.txt
	@test -s $(SPARE_SELFTEST)/expected.txt || { echo "spare-map-selftest: FAIL, no expected spares"; exit 1; }
	@if diff $(SPARE_SELFTEST)/expected.txt $(SPARE_SELFTEST)/found.txt; then \
	  echo "spare-map-selftest: PASS, used spares $$(tr '\n' ' ' < $(SPARE_SELFTEST)/found.txt)"; \
	else echo "spare-map-selftest: FAIL, used spares differ from the connected ones (< expected, > found)"; exit 1; fi

.PHONY: compare-selftest $(addprefix spare-map-,$(CONFIGS)) spare-map-selftest
