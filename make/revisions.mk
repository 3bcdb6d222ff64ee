# Sources of revision A1

# ECO1 carries change 1, A1 carries changes 1 and 2. Each copy holds the RTL, reference model,
# testbench, test cases and documents with the patches of eco/ applied, and a design.json whose
# paths point into the copy, so that rtl/ and the A0 flow stay as they are.
REVISIONS := eco1 a1
REVISION_CHANGES_eco1 := change1
REVISION_CHANGES_a1 := change1 change2
REVISION_TREES := rtl model tb tests doc design.json
REVISION_INPUTS = $(shell git ls-files $(REVISION_TREES) eco 2>/dev/null || find $(REVISION_TREES) eco -type f)

revision_src = build/$(1)/src

define revision_rules
$(call revision_src,$(1))/design.json: $$(REVISION_INPUTS)
	@echo "== sources of $(1)"
	rm -rf $(call revision_src,$(1)) && mkdir -p $(call revision_src,$(1))
	cp -r $(REVISION_TREES) $(call revision_src,$(1))/
	@for change in $$(REVISION_CHANGES_$(1)); do \
	  for patch in $$$$(ls eco/$$$$change/*.patch | sort); do \
	    echo "apply $$$$patch"; \
	    patch -s -p1 --no-backup-if-mismatch -d $(call revision_src,$(1)) < $$$$patch || { rm -rf $(call revision_src,$(1)); exit 1; }; \
	  done; \
	done
	python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); pre=sys.argv[2]; \
	  fix=lambda p: p if p.startswith("/") or p.startswith("$$$$") else pre + "/" + p; \
	  d["files"]=[fix(p) for p in d["files"]]; \
	  d["inc"]=[fix(p) for p in d.get("inc", [])]; \
	  d["bench"]["files"]=[fix(p) for p in d["bench"]["files"]]; \
	  d["bench"]["inc"]=[fix(p) for p in d["bench"].get("inc", [])]; \
	  d["bench"]["data"]=[fix(p) for p in d["bench"].get("data", [])]; \
	  d["spec"]=fix(d["spec"]) if "spec" in d else d.get("spec"); \
	  d["model"]=fix(d["model"]) if d.get("model") else d.get("model"); \
	  json.dump(d, open(sys.argv[1], "w"), indent=1)' $$@ $(call revision_src,$(1))

sources-$(1): $(call revision_src,$(1))/design.json
endef
$(foreach revision,$(REVISIONS),$(eval $(call revision_rules,$(revision))))

.PHONY: $(addprefix sources-,$(REVISIONS))

# Function checks of both revisions on their patched sources
REVISION_CHECKS := lock,design,bench,coverage,mutants
test-revisions: $(addprefix sources-,$(REVISIONS))
	@for revision in $(REVISIONS); do \
	  echo "== $$revision"; \
	  signoff run signoff/$(TOP)_$$revision.toml --only $(REVISION_CHECKS) || exit 1; \
	done

.PHONY: test-revisions
