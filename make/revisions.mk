# Sources of the metal-only revisions

# ECO1 carries change 1, A1 carries changes 1 and 2. Each revision of each base has its own copy
# of the RTL, reference model, testbench, test cases and documents with the patches of eco/
# applied, under its base's folder (build/eco1/src, build/compact/eco1/src, build/g125/eco1/src
# and so on), and a design.json whose paths point into the copy, so that rtl/ and the bases' flows
# stay as they are. The grade's design file is written from the A0 revision's by
# scripts/grade_views.py, at the grade's period and with the grade's constraints. The m512
# revisions' design file is design_m512.json with the patches applied, so that it names the
# derivative's bank wrapper and macro. Every revision's design file is then checked against its
# base's (scripts/check_revision_design.py).
REVISION_CHANGES_eco1 := change1
REVISION_CHANGES_a1 := change1 change2
REVISION_TREES := rtl model tb tests doc design.json
REVISION_INPUTS = $(shell git ls-files $(REVISION_TREES) eco 2>/dev/null || find $(REVISION_TREES) eco -type f)

revision_base_design = $(call config_design,$(call config_base,$(1)))

# $(1) configuration
define revision_rules
$(call config_src,$(1))/design.json: $$(REVISION_INPUTS) $(call revision_base_design,$(1)) scripts/check_revision_design.py \
  $(if $(filter g125,$(call config_base,$(1))),$(call config_src,$(call config_stage,$(1)))/design.json scripts/grade_views.py flow/settings.tcl)
	@echo "== sources of $(1)"
	rm -rf $(call config_src,$(1)) && mkdir -p $(call config_src,$(1))
	cp -r $(REVISION_TREES) $(call config_src,$(1))/
ifeq ($(call config_memory,$(1)),m512)
	cp design_m512.json $(call config_src,$(1))/design.json
endif
	@for change in $(REVISION_CHANGES_$(call config_stage,$(1))); do \
	  for patch in $$$$(ls eco/$$$$change/*.patch | sort); do \
	    echo "apply $$$$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(call config_src,$(1)) < $$$$patch || { rm -rf $(call config_src,$(1)); exit 1; }; \
	  done; \
	done
ifeq ($(call config_base,$(1)),g125)
	python3 scripts/grade_views.py g125 --design $(call config_src,$(call config_stage,$(1)))/design.json $$@ \
	  || { rm -rf $(call config_src,$(1)); exit 1; }
else
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); pre=sys.argv[2]; \
	  fix=lambda p: p if p.startswith("/") or p.startswith("$$$$") else pre + "/" + p; \
	  d["files"]=[fix(p) for p in d["files"]]; \
	  d["inc"]=[fix(p) for p in d.get("inc", [])]; \
	  d["bench"]["files"]=[fix(p) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"]=[fix(p) for p in d["bench"].get("inc", [])]; \
	  d["bench"]["data"]=[fix(p) for p in d["bench"].get("data", [])]; \
	  d["spec"]=fix(d["spec"]) if "spec" in d else d.get("spec"); \
	  d["model"]=fix(d["model"]) if d.get("model") else d.get("model"); \
	  json.dump(d, open(sys.argv[1], "w"), indent=1)' $$@ $(call config_src,$(1))
endif
	python3 scripts/check_revision_design.py $(call revision_base_design,$(1)) $(call config_src,$(1)) $$@ \
	  || { rm -rf $(call config_src,$(1)); exit 1; }

sources-$(1): $(call config_src,$(1))/design.json
endef
$(foreach config,$(ECO_CONFIGS),$(eval $(call revision_rules,$(config))))

.PHONY: $(addprefix sources-,$(ECO_CONFIGS))

# Function checks of the revisions on their patched sources
# A0's revisions at A0's period and the grade's at 8.0 ns. The compact derivative's revisions
# have the A0 revisions' design file but for the paths, so their whole sign-off runs these.
TEST_REVISIONS ?= eco1 a1 g125_eco1 g125_a1
REVISION_CHECKS := lock,design,bench,coverage,mutants
test-revisions: $(addprefix sources-,$(TEST_REVISIONS))
	@for revision in $(TEST_REVISIONS); do \
	  echo "== $$revision"; \
	  signoff run signoff/$(TOP)_$$revision.toml --only $(REVISION_CHECKS) --out build/signoff/test_$$revision || exit 1; \
	done

.PHONY: test-revisions

# Edited copies of the m512 ECO1 design file, each of which the design file check must refuse with
# its case's text in a FAIL line. The unedited copy runs first and must pass. The self-test waits
# for ECO1's layout, whose sub-make writes the same sources, so that the two never write them at
# once in a parallel make.
REVISION_DESIGN_CASES := tests/cases/revision_design_edits.txt
REVISION_DESIGN_SELFTEST := $(config_root_m512)/eco1/design_cases
revision-design-selftest: layout-m512_eco1
	@test -f $(REVISION_DESIGN_CASES) || { echo "$@: FAIL, no $(REVISION_DESIGN_CASES)"; exit 1; }
	@rm -rf $(REVISION_DESIGN_SELFTEST) && mkdir -p $(REVISION_DESIGN_SELFTEST)
	@echo "== design file check, unedited copy"
	@python3 scripts/check_revision_design.py design_m512.json $(call config_src,m512_eco1) $(call config_src,m512_eco1)/design.json \
	  || { echo "$@: FAIL, the unedited design file does not pass"; exit 1; }
	@bad=0; total=0; \
	while IFS='|' read -r name pattern edit; do \
	  name=$$(echo $$name); pattern=$$(echo "$$pattern" | sed 's/^ *//; s/ *$$//'); edit=$$(echo "$$edit" | sed 's/^ *//'); \
	  case "$$name" in ''|\#*) continue;; esac; \
	  total=$$((total + 1)); copy=$(REVISION_DESIGN_SELFTEST)/$$name.json; \
	  sed -e "$$edit" $(call config_src,m512_eco1)/design.json > $$copy; \
	  if cmp -s $$copy $(call config_src,m512_eco1)/design.json; then echo "case $$name: the edit changed nothing, WRONG"; bad=$$((bad + 1)); continue; fi; \
	  python3 scripts/check_revision_design.py design_m512.json $(call config_src,m512_eco1) $$copy > $(REVISION_DESIGN_SELFTEST)/$$name.log 2>&1; \
	  status=$$?; verdict=ok; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL: .*$$pattern" $(REVISION_DESIGN_SELFTEST)/$$name.log; then verdict=WRONG; bad=$$((bad + 1)); fi; \
	  echo "case $$name: status $$status, $$verdict"; grep "^FAIL" $(REVISION_DESIGN_SELFTEST)/$$name.log | sed 's/^/    /'; \
	done < $(REVISION_DESIGN_CASES); \
	if [ $$total -eq 0 ] || [ $$bad -ne 0 ]; then echo "$@: FAIL, $$bad of $$total cases wrong"; exit 1; fi; \
	echo "$@: PASS, $$total cases refused"

.PHONY: revision-design-selftest
