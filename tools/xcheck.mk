# Four-state reset check in the simulator

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XCHECK_NETLIST ?= $(FLOW_DIR)/8_place.v
XCHECK_SOURCES := $(SRAM_MODEL) tests/xcheck/harq_xcheck_tb.sv

# Run the check on the RTL and on the latest netlist; poppy exits 1 on $$error
xcheck:
	@mkdir -p $(FLOW_DIR)/logs
	@echo "== four-state reset check on the RTL"
	poppy sim -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(DESIGN_FILES) $(XCHECK_SOURCES) --top harq_xcheck_tb --seed 1 > $(FLOW_DIR)/logs/xcheck_rtl.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/xcheck_rtl.log; exit 1; }
	@grep -q "XCHECK PASS" $(FLOW_DIR)/logs/xcheck_rtl.log || { tail -20 $(FLOW_DIR)/logs/xcheck_rtl.log; exit 1; }
	@grep "XCHECK:" $(FLOW_DIR)/logs/xcheck_rtl.log | tail -1
	@echo "== four-state reset check on $(XCHECK_NETLIST)"
	@test -f $(XCHECK_NETLIST) || { echo "no netlist $(XCHECK_NETLIST)"; exit 1; }
	poppy sim -nospecify -v $(CELL_MODELS)/sg13g2_udp.v -v $(CELL_MODELS)/sg13g2_stdcell.v \
	  $(XCHECK_NETLIST) $(XCHECK_SOURCES) --top harq_xcheck_tb --seed 1 > $(FLOW_DIR)/logs/xcheck_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/xcheck_netlist.log; exit 1; }
	@grep -q "XCHECK PASS" $(FLOW_DIR)/logs/xcheck_netlist.log || { tail -20 $(FLOW_DIR)/logs/xcheck_netlist.log; exit 1; }
	@grep "XCHECK:" $(FLOW_DIR)/logs/xcheck_netlist.log | tail -1

.PHONY: xcheck
