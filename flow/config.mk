# ==============================================================================
# config.mk : ORFS synthesis settings for caulk_zf
# ==============================================================================

project_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = caulk_zf
export DESIGN_NICKNAME = caulk_zf
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES   = $(sort $(wildcard $(project_dir)/rtl/*.v))
export SDC_FILE       ?= $(project_dir)/constraints/caulk_zf.sdc

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

sram_dir = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
sram     = RM_IHPSG13_2P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(sram_dir)/lef/$(sram).lef
export ADDITIONAL_SLOW_LIBS = $(sram_dir)/lib/$(sram)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(sram_dir)/lib/$(sram)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(sram_dir)/lib/$(sram)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC maps against the slow corner, where the clock has to be met, so that
# its delay target of 7.3 ns means what sign-off means by it. Its buffers
# are removed by the project's own floorplan stage, in place of the ORFS
# stage that REMOVE_ABC_BUFFERS steers.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 7300
export ABC_AREA               = 1

# Modules stay whole, so that every cell carries its unit's name and the
# zones can be sized from the unit areas.
export SYNTH_HIERARCHICAL     = 1

export NUM_CORES              = 8
