# ==========================================================================
# groute_top.tcl  Global routing of the top
# ==========================================================================

# The top runs the tile's global-route stage (groute.tcl) with one change:
# its timing repair estimates parasitics from placement. On global-route
# parasitics, repair at the top crashed (signal 11 after GRT-0304, with
# more than a thousand nets moved). The stage's reports before and after
# repair still read the global routes.

foreach command {repair_design repair_timing} {
  rename $command ${command}_on_routes
  proc $command {args} [format {
    estimate_parasitics -placement
    %s_on_routes {*}$args
  } $command]
}

source $::env(FLOW_ROOT)/scripts/groute.tcl
