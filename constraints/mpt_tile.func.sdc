# ==========================================================================
# mpt_tile.func.sdc  Tile constraints, functional mode
# ==========================================================================

set clk_period      1000
set scan_en_value   0
set input_budget    500
set output_budget   500

source [file join [file dirname [info script]] mpt_tile.sdc]
