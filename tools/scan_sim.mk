# Scan shift simulation in the simulator

SCAN_DIR = $(FLOW_DIR)/scan
SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_DEF ?= $(FLOW_DIR)/final.def

# Cell models from the Liberty, so that every flop updates after the whole clock tree has switched;
# the clock gates, which the Liberty reader skips, come from tests/scan.
$(SCAN_DIR)/cells.v: $(STD_LIB_TYP)
	@mkdir -p $(SCAN_DIR)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(STD_LIB_TYP); write_verilog -noattr $@" > $(SCAN_DIR)/cells.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/cells.log; rm -f $@; exit 1; }

# Shift a pattern through every chain at 25 MHz; chain lengths come from the layout
scan-sim: $(SCAN_DIR)/cells.v
	@test -f $(SCAN_NETLIST) -a -f $(SCAN_DEF) || { echo "FAIL: no $(SCAN_NETLIST) or $(SCAN_DEF)"; exit 1; }
	@echo "== scan chains of $(SCAN_DEF)"
	CHECK_DEF=$(SCAN_DEF) CHAIN_ARGS=$(SCAN_DIR)/chains.args openroad -no_splash -exit scripts/scan_chains.tcl \
	  > $(SCAN_DIR)/chains.log 2>&1 || { grep -v "^\[" $(SCAN_DIR)/chains.log; exit 1; }
	@grep "^chain" $(SCAN_DIR)/chains.log
	@echo "== scan shift of $(SCAN_NETLIST)"
	poppy sim $(SCAN_DIR)/cells.v tests/scan/clock_gate_cells.v $(SRAM_MODEL) $(SCAN_NETLIST) tests/scan/harq_scan_tb.sv \
	  --top harq_scan_tb --seed 1 $$(cat $(SCAN_DIR)/chains.args) > $(SCAN_DIR)/sim.log 2>&1; \
	  status=$$?; grep "FAIL\|passed\|SCAN" $(SCAN_DIR)/sim.log | tail -12; \
	  test $$status -eq 0 && grep -q "SCAN PASS" $(SCAN_DIR)/sim.log

.PHONY: scan-sim
