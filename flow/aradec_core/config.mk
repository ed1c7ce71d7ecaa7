# ----------------------------------------------------------------------------
# config.mk
# Flow settings for the decoder partition
# ----------------------------------------------------------------------------

export ARADEC_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
BLOCK_DIR           = $(ARADEC_ROOT)/flow/aradec_core
SRAM_VIEWS          = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS         = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = aradec_core
export DESIGN_NICKNAME = aradec_core
export FLOW_VARIANT    = base
export NUM_CORES      ?= 4
export OR_SEED         = 7

# ============================================================================
# Design and views
# ============================================================================

CORE_RTL_DIR ?= $(ARADEC_ROOT)/rtl/core
export VERILOG_FILES = $(sort $(wildcard $(ARADEC_ROOT)/rtl/lib/*.sv)) \
                       $(sort $(wildcard $(CORE_RTL_DIR)/*.sv))
export SDC_FILE      = $(BLOCK_DIR)/flow.sdc

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_VIEWS)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)
export LOAD_ADDITIONAL_FILES = 0

export CORNERS   = slow fast
export PLATFORM_TCL = $(BLOCK_DIR)/setup.tcl
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Synthesis
# ============================================================================

# Mapped against the slow corner, which sets the clock
export LIB_FILES             = $(SLOW_LIB_FILES)
export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 1
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS    = 1

include $(ARADEC_ROOT)/flow/lib/cells.mk
include $(BLOCK_DIR)/layout.mk
include $(BLOCK_DIR)/route.mk
