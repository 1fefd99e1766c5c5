# ==========================================================================
# config.mk  Tile synthesis settings
# ==========================================================================

ifndef MPT_ROOT
MPT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
RTL_DIR ?= $(MPT_ROOT)/rtl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = mpt_tile
export DESIGN_NICKNAME      = mpt_tile
# As at the top, synthesis runs in the RTL folder and reads the sources by
# file name, so that the netlist is the same in any checkout folder.
export VERILOG_FILES        = $(notdir $(sort $(wildcard $(RTL_DIR)/*.v)))
export VERILOG_INCLUDE_DIRS = .
export SDC_FILE             = $(MPT_ROOT)/constraints/mpt_tile.func.sdc

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# LVT first gives the flops and clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
