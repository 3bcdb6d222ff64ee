# Timing budget by path class

# The timer reads a routed netlist with its SPEF at the slow corner, for setup, and a new timer
# reads it again at the fast corner, for hold. CLASS_OUT names the report with % for the corner, and
# each report's log lies beside it.
CLASS_FLOW ?= $(FLOW_DIR)
CLASS_SDC ?= $(CONSTRAINT_DIR)/func.sdc
CLASS_OUT ?= $(CLASS_FLOW)/reports/path_classes_%.txt

# Run the script at one corner: $(1) corner, $(2) cell Liberty, $(3) SRAM Liberty
class_report = $(subst %,$(1),$(CLASS_OUT))
class_log = $(basename $(call class_report,$(1))).log
define path_classes
	@echo "== path classes at the $(1) corner"
	@mkdir -p $(dir $(call class_report,$(1)))
	@STD_LIB=$(2) SRAM_LIB=$(3) CLASS_NETLIST=$(CLASS_FLOW)/final.v CLASS_SPEF=$(CLASS_FLOW)/final_$(1).spef \
	  CLASS_SDC=$(CLASS_SDC) CLASS_CORNER=$(1) CLASS_REPORT=$(call class_report,$(1)) \
	  sta -no_splash -threads $(THREADS) -exit scripts/path_classes.tcl > $(call class_log,$(1)) 2>&1; \
	  status=$$?; grep "^path_classes:\|^FAIL\|^Error\|^no parasitics" $(call class_log,$(1)); \
	  test $$status -eq 0 && grep -q "^path_classes: PASS" $(call class_log,$(1)) \
	    || { echo "path classes at the $(1) corner failed, log in $(call class_log,$(1))"; exit 1; }
endef

path-classes:
	$(if $(findstring %,$(CLASS_OUT)),,$(error CLASS_OUT must hold % for the corner, not '$(CLASS_OUT)'))
	$(call path_classes,slow,$(STD_LIB_SLOW),$(SRAM_LIB_SLOW))
	$(call path_classes,fast,$(STD_LIB_FAST),$(SRAM_LIB_FAST))

.PHONY: path-classes
