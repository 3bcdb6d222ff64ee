# Configurations

# Five bases, four of them with their metal-only revisions ECO1 (change 1) and A1 (changes 1
# and 2): A0 itself, the compact derivative (OUTLINE=compact), the speed grade g125 (GRADE=g125),
# the low-power layout lp (POWER=lp) and the derivative m512 (MEMORY=m512). A revision builds under
# its base's folder, and its patched sources lie there too. The revisions of lp and m512 are built,
# proved and compared, not signed off.
CONFIG_BASES := a0 compact g125 lp m512
CONFIGS := a0 eco1 a1 compact compact_eco1 compact_a1 g125 g125_eco1 g125_a1 lp lp_eco1 lp_a1 m512 m512_eco1 m512_a1
UNSIGNED_CONFIGS := lp_eco1 lp_a1 m512_eco1 m512_a1
ECO_CONFIGS := $(filter-out $(CONFIG_BASES),$(CONFIGS))

config_root_a0 := build
config_root_compact := build/compact
config_root_g125 := build/g125
config_root_lp := build/lp
config_root_m512 := build/m512
config_outline_a0 := a0
config_outline_compact := compact
config_outline_g125 := a0
config_outline_lp := a0
config_outline_m512 := a0
config_grade_a0 := base
config_grade_compact := base
config_grade_g125 := g125
config_grade_lp := base
config_grade_m512 := base
config_power_a0 := base
config_power_compact := base
config_power_g125 := base
config_power_lp := lp
config_power_m512 := lp
config_memory_m512 := m512
# Prefix of a base's revisions in configuration names
config_prefix_a0 :=
config_prefix_compact := compact_
config_prefix_g125 := g125_
config_prefix_lp := lp_
config_prefix_m512 := m512_

# Each revision: its base, its change stage (eco1 or a1) and the configuration it starts from
$(foreach base,$(CONFIG_BASES),$(foreach stage,eco1 a1, \
  $(eval config_base_$(config_prefix_$(base))$(stage) := $(base)) \
  $(eval config_stage_$(config_prefix_$(base))$(stage) := $(stage))))
$(foreach base,$(CONFIG_BASES), \
  $(eval config_before_$(config_prefix_$(base))eco1 := $(base)) \
  $(eval config_before_$(config_prefix_$(base))a1 := $(config_prefix_$(base))eco1))

config_base = $(or $(config_base_$(1)),$(1))
config_stage = $(config_stage_$(1))
config_before = $(config_before_$(1))
config_flow = $(config_root_$(call config_base,$(1)))/$(or $(config_stage_$(1)),flow)$(if $(config_stage_$(1)),/flow)
config_src = $(config_root_$(call config_base,$(1)))/$(config_stage_$(1))/src
config_outline = $(config_outline_$(call config_base,$(1)))
config_grade = $(config_grade_$(call config_base,$(1)))
config_power = $(config_power_$(call config_base,$(1)))
config_memory = $(or $(config_memory_$(call config_base,$(1))),base)
config_name = $(TOP)$(if $(filter a0,$(1)),,_$(1))
config_design = $(if $(config_stage_$(1)),$(call config_src,$(1))/design.json,$(if $(filter g125,$(1)),design_g125.json,$(if $(filter m512,$(1)),design_m512.json,design.json)))
# Variables of a sub-make that works on the configuration's base; sub-makes inherit FLOW_DIR
config_make = OUTLINE=$(call config_outline,$(1)) GRADE=$(call config_grade,$(1)) POWER=$(call config_power,$(1)) \
  MEMORY=$(call config_memory,$(1)) FLOW_DIR=$(call config_flow,$(call config_base,$(1)))
# Kit views of the configuration's memory, for checks that the make of another memory runs
config_sram = $(sram_$(call config_memory,$(1)))
config_views = MEMORY=$(call config_memory,$(1)) POWER=$(call config_power,$(1)) GRADE=$(call config_grade,$(1)) \
  SRAM_LEF=$(SRAM_KIT)/lef/$(call config_sram,$(1)).lef \
  SRAM_LIB_SLOW=$(SRAM_KIT)/lib/$(call config_sram,$(1))_slow_1p08V_125C.lib \
  SRAM_LIB_FAST=$(SRAM_KIT)/lib/$(call config_sram,$(1))_fast_1p32V_m55C.lib \
  SRAM_LIB_TYP=$(SRAM_KIT)/lib/$(call config_sram,$(1))_typ_1p20V_25C.lib

# The revisions of the base that this make works on (OUTLINE, GRADE and POWER), by stage
BASE_CONFIG := $(if $(filter g125,$(GRADE)),g125,$(if $(filter m512,$(MEMORY)),m512,$(if $(filter lp,$(POWER)),lp,$(OUTLINE))))
stage_config = $(config_prefix_$(BASE_CONFIG))$(1)
