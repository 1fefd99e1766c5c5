# ==========================================================================
# mpt_tile.shift.sdc  Tile constraints, scan shift mode
# ==========================================================================

set clk_period      10000
set scan_en_value   1
set input_budget    4000
set output_budget   4000

source [file join [file dirname [info script]] mpt_tile.sdc]
