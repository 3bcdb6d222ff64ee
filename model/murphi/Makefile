# Murphi models of the ring node and the combine bank

BUILD := ../../build/murphi
THREADS ?= 4
TIME_LIMIT ?= 300
MODELS := ring combine

# Variant list as model:fault
BROKEN := ring:1 ring:2 ring:3 ring:4 ring:5 combine:1 combine:2

.PHONY: all check broken clean tool
.SECONDARY:
all: check

tool:
	@command -v rumur >/dev/null || { echo "rumur is not installed (apt-get install -y rumur)"; exit 1; }
	@command -v cc >/dev/null || { echo "no C compiler"; exit 1; }

# Generate and compile each checker
$(BUILD)/%.c: %.m | tool
	@mkdir -p $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run every model and fail on any error or time-out
check: $(addprefix $(BUILD)/,$(MODELS))
	@for model in $(MODELS); do \
	  echo "checking $$model"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $(BUILD)/$$model.log | sed 's/^[[:space:]]*/  /'; \
	  if [ $$status -eq 124 ]; then echo "$$model: FAIL, ran past $(TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$model.log; then \
	    grep -E "failed|read of undefined|deadlock|liveness|error" $(BUILD)/$$model.log | head -5; \
	    echo "$$model: FAIL, see $(BUILD)/$$model.log"; exit 1; \
	  fi; \
	  echo "$$model: PASS"; \
	done

# Run each broken variant and fail unless it reports an error
broken: | tool
	@mkdir -p $(BUILD)
	@for variant in $(BROKEN); do \
	  model=$${variant%%:*}; fault=$${variant##*:}; name=$${model}_fault$$fault; \
	  echo "checking $$model with fault $$fault"; \
	  sed 's/^  FAULT: 0;/  FAULT: '$$fault';/' $$model.m > $(BUILD)/$$name.m; \
	  grep -q "^  FAULT: $$fault;" $(BUILD)/$$name.m || { echo "$$name: FAIL, no fault switch"; exit 1; }; \
	  rumur --threads $(THREADS) --output $(BUILD)/$$name.c $(BUILD)/$$name.m || exit 1; \
	  cc -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $(BUILD)/$$name.log; then \
	    grep -E "failed|read of undefined|violated" $(BUILD)/$$name.log | head -1 | sed 's/^[[:space:]]*/  /'; \
	    echo "$$name: error reported as expected"; \
	  else \
	    echo "$$name: FAIL, the broken variant was not caught (exit $$status)"; exit 1; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
