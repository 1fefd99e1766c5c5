# ==========================================================================
# eco.tcl  Timing repair on the routed database
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 5_route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Extracted timing
# --------------------------------------------------------------------------

# The SPEF comes from a session of its own (extract.tcl), since extraction
# in this session drops the router's patches, and the reroute then lost
# the wires of hundreds of nets.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::level_build/5_route.spef
}

proc eco_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_func [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "Setup %.1f ps, hold %.1f ps (func) and %.1f ps (shift)" $setup $hold_func $hold_shift]
  return [list $setup [expr {min($hold_func, $hold_shift)}]]
}

puts "Routed, extracted:"
lassign [eco_slacks] setup hold

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Setup is repaired by threshold swaps on the failing paths. A cell's
# low and super-low threshold versions share footprint and pins, so the
# swap changes no placement or wire, and the extracted parasitics stay
# valid. repair_timing could not serve on the routed tile: with an
# incremental global route open it stopped at once (RSZ-0074 on a clock
# gate's enable net, whose route no longer reached its pins), and without
# one it crashed in the router's callbacks (signal 11 in addDirtyNet).
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return ""
  }
  # Clock gates and the delay cells are left alone. A faster flop
  # shortens the hold paths that it launches, which the slacks after the
  # swaps show.
  if {[string match {ICG*} $name] || [string match {HB*} $name]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set target [expr {$vt eq "R" ? "${stem}L" : "${stem}SL"}]
  return [[ord::get_db] findMaster $target]
}

proc swap_failing_paths {margin} {
  set block [ord::get_db_block]
  set swaps 0
  for {set round 1} {$round <= 30} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [sta::time_ui_sta $margin]]
    if {![llength $ends]} break
    set done [dict create]
    set before $swaps
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set inst_name [get_full_name [$pin instance]]
        if {$inst_name eq "" || [dict exists $done $inst_name]} continue
        dict set done $inst_name 1
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set master [faster_master $inst]
        if {$master eq "" || $master eq "NULL"} continue
        $inst swapMaster $master
        incr swaps
      }
    }
    puts [format "Threshold swaps, round %d: %d paths under %.1f ps, %d swaps in all, worst now %.1f ps" \
      $round [llength $ends] $margin $swaps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$swaps == $before} break
  }
  return $swaps
}

if {$setup < $::env(SETUP_SLACK_MARGIN)} {
  swap_failing_paths $::env(SETUP_SLACK_MARGIN)
  puts "After threshold swaps:"
  lassign [eco_slacks] setup hold
}
# Hold misses are not repaired here: a new delay cell needs new wires,
# and neither repair nor the incremental route served on the routed
# tile. They are reported, and stand in the sign-off run.
if {$hold < 0} {
  puts [format "Hold misses by %.1f ps after the ECO, not repaired here" $hold]
}

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The router runs again in every case, since the main route stops at a
# fixed number of iterations and may leave a few violations. Routed nets
# are kept, and only the markers and the nets without wires are worked on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $level_build/reports/eco_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -verbose 1

check_antennas -report_file $level_build/reports/eco_antennas.txt
# Extracted timing after the ECO is reported by the final stage.
write_stage 5_eco
