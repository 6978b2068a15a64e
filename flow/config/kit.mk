# ----------------------------------------------------------------------------
# kit.mk : IHP SG13G2 views used by every stage
# ----------------------------------------------------------------------------

# SRAM views come from the kit's SRAM folder. The platform's copy of the 64x64
# Liberty gives its outputs a capacitance limit of 6.4e-14 pF, which no net meets.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS       := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

macro_view    = $(firstword $(wildcard $(SRAM_DIR)/$(2)/$(1)$(3) $(PLATFORM_DIR)/$(2)/$(1)$(3)))

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS    := $(foreach m,$(MACROS),$(call macro_view,$(m),lef,.lef))

SLOW_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach m,$(MACROS),$(call macro_view,$(m),lib,_slow_1p08V_125C.lib))
FAST_LIBS     := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(foreach m,$(MACROS),$(call macro_view,$(m),lib,_fast_1p32V_m55C.lib))
TYP_LIBS      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(foreach m,$(MACROS),$(call macro_view,$(m),lib,_typ_1p20V_25C.lib))
RC_SETTINGS   := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES     := $(PLATFORM_DIR)/IHP_rcx_patterns.rules

CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS     := $(foreach m,$(MACROS),$(call macro_view,$(m),gds,.gds))

export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS TYP_LIBS RC_SETTINGS RCX_RULES
