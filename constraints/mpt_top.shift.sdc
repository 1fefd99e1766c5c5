# ==========================================================================
# mpt_top.shift.sdc  Top constraints, scan shift mode
# ==========================================================================

# Every port gets 40% of its clock's 10 ns period in shift.
set clk_period       10000
set cfg_clk_period   10000
set scan_en_value    1

set edge_budget      4000
set stream_budget    4000
set config_budget    4000
set reset_budget     4000
set scan_budget      4000
set edge_load        10

source [file join [file dirname [info script]] mpt_top.sdc]
