# ==========================================================================
# config.mk  Top synthesis settings
# ==========================================================================

ifndef MPT_ROOT
MPT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
RTL_DIR ?= $(MPT_ROOT)/rtl

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export PLATFORM             = asap7
export DESIGN_NAME          = mpt_top
export DESIGN_NICKNAME      = mpt_top
# Synthesis runs in the RTL folder and reads the sources by file name. Yosys
# names the instances of inlined functions after the source path
# ($func$FILE:LINE$...), so absolute paths gave a different netlist in each
# checkout folder.
export VERILOG_FILES        = $(notdir $(sort $(wildcard $(RTL_DIR)/*.v)))
export VERILOG_INCLUDE_DIRS = .
export SDC_FILE             = $(MPT_ROOT)/constraints/mpt_top.func.sdc

# The tile is hardened on its own and placed here as a macro.
export SYNTH_BLACKBOXES     = mpt_tile

SRAM_MACROS = fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64
SRAM_LEFS   = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
SRAM_LIBS   = $(foreach macro,$(SRAM_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS     += $(SRAM_LEFS)
export ADDITIONAL_LIBS     += $(SRAM_LIBS)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

export ASAP7_USE_VT           = LVT RVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0
