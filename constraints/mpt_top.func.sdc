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
set scan_budget      0
set edge_load        4

source [file join [file dirname [info script]] mpt_top.sdc]
