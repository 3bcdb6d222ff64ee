# Tool commands of the flow

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Layout stages: one session a script, hooks for the placer's own commands
RUN_LAYOUT = $(PNR_TOOL) -no_splash -threads $(THREADS) -exit
export FLOW_HOOKS := $(CURDIR)/tools/hooks

TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version | head -1; $(PNR_TOOL) -version | head -1; $(EQUIV_TOOL) --version | head -1)

# Synthesis
$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp tools/synth.tcl
	@echo "== synthesis"
	@mkdir -p $(FLOW_DIR)/synth
	TOP=$(TOP) SYNTH_DIR=$(FLOW_DIR)/synth DESIGN_FILES="$(DESIGN_FILES)" \
	  SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) FLOW_SDC=$(FLOW_SDC) \
	  $(SYNTH_TOOL) tools/synth.tcl > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -30 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(FLOW_DIR)/synth/synth.log || true
	cp $(FLOW_DIR)/synth/netlist.v $@

# Equivalence of the placed netlist with the RTL
# Scan is held off and the scan outputs are taken off both sides. With two clocks the checker's
# pulse and crossing guards are off, so crossings rest on the sign-off checks. Where the RTL leaves a value open (findings x, undriven, full_case), an open bit
# of the reference may take any value.
EQUIV_DIR = $(FLOW_DIR)/equiv
equiv: $(FLOW_DIR)/8_place.odb
	@echo "== equivalence"
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top $(TOP) --lib $(STD_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --blackbox $(SRAM) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(DESIGN_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(FLOW_DIR)/8_place_functional.v $(EQUIV_DIR)/in/placed.v
	cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	golden_x=free; if grep -qwE '^(x|undriven|full_case|parallel_case)' $(EQUIV_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@STD_LIB@|$(STD_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
