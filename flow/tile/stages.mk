# ==========================================================================
# stages.mk  Tile settings for the OpenROAD stages
# ==========================================================================

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# The flow works at slow and fast. The tile's views are written at all
# three, since sign-off of the top also reads a typical view.
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES     = $(TC_NLDM_LIB_FILES)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The outline is sized from the synthesized area plus the scan flops, and
# TILE_GROWTH_PCT for the clock tree and repair, at TILE_UTILIZATION. It
# is held at the outline that the synthesis of 40,927 cells at LANES = 6
# gave, so that the top's floorplan stays put while the RTL settles.
export TILE_UTILIZATION      = 60
export TILE_GROWTH_PCT       = 12
export TILE_ASPECT           = 1.5
export TILE_DIE_SIZE         = 130.032 87.210
export CORE_MARGIN           = 1.08
export PIN_LAYERS_VERTICAL   = M3 M5
export PIN_LAYERS_HORIZONTAL = M4
export PIN_GROUPS            = bottom *

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------

# Chains as {clock first_port_bit last_port_bit}
export SCAN_CHAINS           = clk 0 7
export SCAN_CHAIN_MAX        = 1000

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------

export PDN_PIN_LAYER         = M5

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export PLACE_DENSITY         = 0.68
export PORT_BUFFER_CELL      = BUFx4_ASAP7_75t_L
export MACRO_ORIENTATIONS    = R0 MY
