# Equivalence of the ECO netlists

# Each revision's functional netlist is proved equal, register by register, to the netlist that
# synthesis makes of its patched sources, with scan held off. The reference is written from that
# netlist without the scan outputs. The ECO's register map goes to the checker as a ladder, and
# the pairs that the proof found must be exactly those of the map. On the low-power layout the
# clock gates that synthesis added are read as the enables they stand for: as cells, the A1 proof
# on them ends INCONCLUSIVE (unmatched-registers) though every gate and register pairs by name,
# and as enables it proves A1 in full.
define eco_equiv_rules
equiv-$(1): synth-$(1) $(call eco_flow,$(1))/final.odb
	@echo "== equivalence of $(1)"
	rm -rf $(call eco_flow,$(1))/equiv && mkdir -p $(call eco_flow,$(1))/equiv/in/hints
	$$(SYNTH_TOOL) ref --top $(TOP) --lib $(STD_LIB_SLOW) --lib $(SRAM_LIB_SLOW) --blackbox $(SRAM) \
	  --remove-port scan_out -o $(call eco_flow,$(1))/equiv/in/ref.v --findings $(call eco_flow,$(1))/equiv/in/findings.txt \
	  $(call eco_flow,$(1))/1_synth.v > $(call eco_flow,$(1))/equiv/ref.log 2>&1 || { tail -20 $(call eco_flow,$(1))/equiv/ref.log; exit 1; }
	cp $(call eco_flow,$(1))/final_functional.v $(call eco_flow,$(1))/equiv/in/eco.v
	cp $(call eco_flow,$(1))/final_functional.v $(call eco_flow,$(1))/equiv/in/hints/eco.v
	python3 tools/eco_pairs.py ladder $(call eco_flow,$(1))/eco_registers.tsv $(call eco_flow,$(1))/synth/registers.tsv \
	  $(call eco_flow,$(1))/equiv/in/hints/ladder.txt $(TOP)
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@STD_LIB@|$(STD_LIB_SLOW)|' -e 's|@SRAM_LIB@|$(SRAM_LIB_SLOW)|' \
	  tools/eco_equiv.yaml > $(call eco_flow,$(1))/equiv/job.yaml
	$(if $(filter lp,$(POWER)),echo "clock_gates: as_enables" >> $(call eco_flow,$(1))/equiv/job.yaml)
	cd $$$$(realpath $(call eco_flow,$(1))/equiv) && $$(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$$$?; grep -h "Verdict" equiv.log | cut -c1-400; exit $$$$status
	python3 tools/eco_pairs.py check $(call eco_flow,$(1))/eco_registers.tsv $(call eco_flow,$(1))/synth/registers.tsv \
	  $(call eco_flow,$(1))/equiv/report.json

.PHONY: equiv-$(1)
endef
$(foreach revision,$(ECO_REVISIONS),$(eval $(call eco_equiv_rules,$(revision))))
