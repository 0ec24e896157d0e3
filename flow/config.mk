# ==============================================================================
# config.mk
# ORFS synthesis settings for ipe_top
# ==============================================================================

export IPE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------

export DESIGN_NAME        = ipe_top
export DESIGN_NICKNAME    = ipe
export PLATFORM           = asap7
export PLATFORM_DIR       = $(IPE_ROOT)/build/kit/asap7

IPE_RTL_FILES ?= $(IPE_ROOT)/rtl/ipe_pkg.sv \
                 $(filter-out %/ipe_pkg.sv,$(sort $(wildcard $(IPE_ROOT)/rtl/*.sv)))
export VERILOG_FILES      = $(IPE_RTL_FILES)
export SDC_FILE           = $(IPE_ROOT)/flow/constraints/ipe_flow.sdc

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

IPE_MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS    = $(foreach macro,$(IPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS    = $(foreach macro,$(IPE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The platform's default corner is the fast one.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(IPE_ROOT)/flow/scripts/synth.tcl
export SYNTH_ARGS         = -noabc
export SYNTH_KEEP_LANES   = ipe_lane*
export SYNTH_CLOCK_GATE   = ICGx1_ASAP7_75t_R ENA:CLK:GCLK
export SYNTH_CLOCK_GATE_MIN_FLOPS = 4
export ABC_CLOCK_PERIOD_IN_PS     = 1176

# The stock full and half adders map slow at SS, so ABC builds the adders.
export ADDER_MAP_FILE     =
