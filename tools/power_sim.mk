# Workload simulation for the power estimate

# Run the workload on the stage's netlist with the scan simulation's cell models, and write the
# activity of every net under the design as SAIF. The SRAM model starts in two states with random
# contents, so that rows read before their first write give values and not X, as in the
# sign-off's two-state simulation. In four states those X ran through the combine logic and
# hid 0.12 mW of the routed layout's power (run power-estimate-1).
$(POWER_DIR)/workload.saif: $(POWER_DIR)/netlist.v $(SCAN_DIR)/cells.v tests/scan/clock_gate_cells.v $(SRAM_MODEL) $(POWER_BENCH)
	@echo "== workload on the netlist of $(POWER_STAGE), clk_core $(POWER_PERIOD_NS) ns"
	poppy sim $(SCAN_DIR)/cells.v tests/scan/clock_gate_cells.v $(SRAM_MODEL) $(POWER_DIR)/netlist.v $(POWER_BENCH) \
	  --top harq_tb --seed 1 --threads $(THREADS) --two-state=random:1 --two-state-module $(SRAM) \
	  +test=workload +period_ns=$(POWER_PERIOD_NS) --activity $@.part --activity-scope harq_tb.dut \
	  > $(POWER_DIR)/workload.log 2>&1; \
	  status=$$?; grep "^DONE\|^RESULT\|^ERROR\|BENCH" $(POWER_DIR)/workload.log | tail -6; \
	  test $$status -eq 0 && grep -q "^BENCH PASS" $(POWER_DIR)/workload.log && test -s $@.part \
	    || { echo "FAIL: the workload did not pass on $(POWER_DIR)/netlist.v, log in $(POWER_DIR)/workload.log"; rm -f $@.part; exit 1; }
	mv $@.part $@
