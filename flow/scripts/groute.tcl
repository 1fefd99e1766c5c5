# ==========================================================================
# groute.tcl  Global routing, repair and antennas
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Global routing
# --------------------------------------------------------------------------

# The clock stays on the two upper layers, where the tree was estimated.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tree's non-default rules (double spacing) kept global routing in
# overflow after 100 rounds, so the clock nets are routed at default rules.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# A level may bound the rounds of both routes and accept what overflow
# is left, which the detailed router then resolves or reports.
set route_options {-congestion_iterations 100}
set reroute_options {-congestion_iterations 50 -allow_congestion}
if {[info exists ::env(GROUTE_ITERATIONS)]} {
  set route_options [list -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion]
  set reroute_options $route_options
}
pin_access
global_route {*}$route_options \
  -congestion_report_file $level_build/reports/groute_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on routed parasitics
# --------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "Global route before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
unset_dont_use $::env(HOLD_CELLS)
repair_hold_by_mode
global_connect
detailed_placement

# The legalized repair moves hundreds of cells, and an incremental route
# of them had not ended after 15 minutes, so the block is routed again.
# That route kept 268 of overflow after 100 rounds (0.02% of the tracks,
# within 10 um of the pins), which is left to the detailed router.
global_route {*}$reroute_options \
  -congestion_report_file $level_build/reports/groute_congestion.rpt -verbose

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------

if {[check_antennas -report_file $level_build/reports/groute_antennas.txt]} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  check_antennas -report_file $level_build/reports/groute_antennas.txt
}

check_placement -verbose
estimate_parasitics -global_routing
report_stage groute
puts "Hold at SS and FF:"
report_worst_slack -min -digits 1

write_stage 5_groute
