# Bank wrapper testbench of the m512 derivative in the simulator

M512_BANK_DIR ?= build/m512_bank
M512_BANK_WRAPPER ?= rtl/m512/harq_sram_bank.sv
M512_BANK_SOURCES := tb/m512/sram_model.sv tb/m512/harq_sram_bank_tb.sv
M512_BANK_CASES := tests/cases/m512_bank_edits.txt
M512_BANK_CONFLICT_ROWS := 88 600

# Simulate wrapper $(1) with plusargs $(2) into log $(3). Input comes from /dev/null because the
# self-test runs the simulator inside a loop that reads the case file.
m512_bank_sim = poppy sim $(1) $(M512_BANK_SOURCES) --top harq_sram_bank_tb --seed 1 --threads 1 --build-threads 2 \
  --timescale 1ns/1ps --cache $(M512_BANK_DIR)/cache $(2) < /dev/null > $(3) 2>&1

# Normal run of wrapper $(1) into log $(2): exit 0, BANK PASS and no stop by the model
m512_bank_normal = $(call m512_bank_sim,$(1),+test=normal,$(2)); status=$$?; \
  grep "^phase .* done\|^BANK\|^ERROR\|BENCH FAIL" $(2) | head -24; \
  test $$status -eq 0 && grep -q "^BANK PASS" $(2) && ! grep -q "BANK FAIL\|BENCH FAIL" $(2)

# Conflict run of wrapper $(1) at row $(2) into log $(3). It passes only where the run exits nonzero
# and the model stops it with its message after the testbench has announced the conflict, with no
# wrong word before.
m512_bank_conflict = $(call m512_bank_sim,$(1),+test=conflict +row=$(2),$(3)); status=$$?; \
  grep "^conflict\|^BANK\|^ERROR\|BENCH FAIL" $(3); \
  test $$status -ne 0 && grep -q "read and write of row .* at one edge" $(3) && ! grep -q "^BANK \|^ERROR [0-9]" $(3) \
    && awk '/^conflict:/ { announced = 1 } /^BENCH FAIL/ { stopped = announced; exit } END { exit !stopped }' $(3)

m512_bank_files = for file in $(1) $(M512_BANK_SOURCES); do \
  test -f $$file || { echo "$@: FAIL, no $$file"; exit 1; }; done

# Normal run, then one conflict run in each half
test-m512-bank:
	@mkdir -p $(M512_BANK_DIR)
	@$(call m512_bank_files,$(M512_BANK_WRAPPER))
	@echo "== bank testbench on $(M512_BANK_WRAPPER), normal run"
	@start=$$(date +%s%N); \
	  { $(call m512_bank_normal,$(M512_BANK_WRAPPER),$(M512_BANK_DIR)/normal.log); } \
	  || { echo "$@: FAIL, normal run, log in $(M512_BANK_DIR)/normal.log"; exit 1; }; \
	  echo "normal run took $$(( ($$(date +%s%N) - start) / 1000000 )) ms"
	@for row in $(M512_BANK_CONFLICT_ROWS); do \
	  echo "== bank testbench on $(M512_BANK_WRAPPER), conflict run at row $$row"; \
	  log=$(M512_BANK_DIR)/conflict_$$row.log; \
	  { $(call m512_bank_conflict,$(M512_BANK_WRAPPER),$$row,$$log); } \
	    || { echo "$@: FAIL, the model did not stop the conflict at row $$row as expected, log in $$log"; exit 1; }; \
	done
	@echo "$@: PASS"

# Edited copies of the wrapper, each of which the normal run must fail, printing the case's text.
# The unedited copy runs first and must pass, so that a broken testbench cannot pass the cases.
M512_BANK_SELFTEST := $(M512_BANK_DIR)/selftest
m512-bank-selftest:
	@$(call m512_bank_files,$(M512_BANK_WRAPPER) $(M512_BANK_CASES))
	@rm -rf $(M512_BANK_SELFTEST) && mkdir -p $(M512_BANK_SELFTEST)/unedited
	@echo "== bank self-test, unedited wrapper"
	@cp $(M512_BANK_WRAPPER) $(M512_BANK_SELFTEST)/unedited/harq_sram_bank.sv
	@{ $(call m512_bank_normal,$(M512_BANK_SELFTEST)/unedited/harq_sram_bank.sv,$(M512_BANK_SELFTEST)/unedited/normal.log); } \
	  || { echo "$@: FAIL, the unedited wrapper does not pass"; exit 1; }
	@bad=0; total=0; \
	while IFS='|' read -r name pattern edit; do \
	  name=$$(echo $$name); pattern=$$(echo "$$pattern" | sed 's/^ *//; s/ *$$//'); edit=$$(echo "$$edit" | sed 's/^ *//'); \
	  case "$$name" in ''|\#*) continue;; esac; \
	  total=$$((total + 1)); folder=$(M512_BANK_SELFTEST)/$$name; copy=$$folder/harq_sram_bank.sv; \
	  mkdir -p $$folder; \
	  echo "== bank self-test, case $$name"; \
	  if [ -z "$$pattern" ] || [ -z "$$edit" ] || ! sed -e "$$edit" $(M512_BANK_WRAPPER) > $$copy \
	     || cmp -s $$copy $(M512_BANK_WRAPPER); then \
	    echo "case $$name: the edit does not change $(M512_BANK_WRAPPER), WRONG"; bad=$$((bad + 1)); continue; \
	  fi; \
	  diff $(M512_BANK_WRAPPER) $$copy | grep "^[<>]" | sed 's/^/    /'; \
	  if { $(call m512_bank_normal,$$copy,$$folder/normal.log); } > $$folder/summary.txt; then \
	    result=PASS; else result=FAIL; fi; \
	  sed 's/^/    /' $$folder/summary.txt; \
	  if [ $$result = FAIL ] && grep -q -- "$$pattern" $$folder/normal.log; then shown=yes; else shown=no; fi; \
	  if [ $$shown = yes ]; then outcome=ok; else outcome=WRONG; bad=$$((bad + 1)); fi; \
	  echo "case $$name: expected FAIL, got $$result, '$$pattern' shown: $$shown, $$outcome"; \
	done < $(M512_BANK_CASES); \
	if [ $$total -eq 0 ] || [ $$bad -ne 0 ]; then echo "$@: FAIL, $$bad of $$total cases wrong"; exit 1; fi; \
	echo "$@: PASS, the testbench fails all $$total edited wrappers"

.PHONY: test-m512-bank m512-bank-selftest
