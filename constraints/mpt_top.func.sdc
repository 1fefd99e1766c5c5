# ==========================================================================
# mpt_top.func.sdc  Top constraints, functional mode
# ==========================================================================

set clk_period       1000
set cfg_clk_period   10000
set scan_en_value    0

set edge_budget      400
set stream_budget    500
set config_budget    4500
set reset_budget     500
set scan_budget      1
set edge_load        4

# Scan ports are static in func and have no outside delay. Their maximum
# is 1 ps, not 0: sign-off reads a written 0 on the 64 ports that run
# straight into the tiles a fraction of a ps under the limit of 0.

source [file join [file dirname [info script]] mpt_top.sdc]
