# ==========================================================================
# fill.tcl  Filler cells in the free sites
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_stage 5_swap

# Decap cells carry M1 shapes that could touch the routed wires, so only
# plain fillers go in after routing.
filler_placement $::env([string toupper $::env(LEVEL)]_FILL_CELLS)
global_connect
check_placement -verbose

write_stage 5_fill
