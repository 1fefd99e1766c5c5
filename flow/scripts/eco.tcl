# ==========================================================================
# eco.tcl  Timing and slew repair on the routed database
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

# Repair estimates the nets that it changes from placement and reads the
# extracted parasitics of the rest. The SPEF comes from a session of its
# own (extract.tcl), since extraction in this session drops the router's
# patches, and the reroute then lost the wires of hundreds of nets. The
# incremental route is opened first, because resizing with the routing
# callbacks live and no route open crashed (signal 11 in addDirtyNet).
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::level_build/5_route.spef
}

proc eco_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_func [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "Setup %.1f ps, hold %.1f ps (func) and %.1f ps (shift), %d slew misses" \
    $setup $hold_func $hold_shift [sta::max_slew_violation_count]]
  return [list $setup [expr {min($hold_func, $hold_shift)}]]
}

puts "Routed, extracted:"
lassign [eco_slacks] setup hold

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every instance's master and place are kept, so that the nets of new,
# resized or moved cells can be rerouted and the rest left alone.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Repair stopped once on a clock gate's enable net whose global route no
# longer reached its pins (RSZ-0074). Such a net is left as it is and the
# repair runs again.
proc repair_skipping_broken_routes {command} {
  for {set attempt 1} {$attempt <= 10} {incr attempt} {
    if {![catch {uplevel #0 $command} message]} {
      return
    }
    if {![regexp {RSZ-0074.*net '([^']+)'} $message -> name]} {
      error $message
    }
    puts "Repair skips net $name, whose global route is broken"
    set_dont_touch [get_nets $name]
  }
  error "repair stopped on broken routes ten times"
}

set before [instance_states]

# Where ECO_CLOCK_WIRE_DELAY is set, clock nets with slow wires are split
# first (clock_split.tcl), so that the repairs below see the clock that
# the route will give.
if {[info exists ::env(ECO_CLOCK_WIRE_DELAY)]} {
  source $::env(FLOW_ROOT)/scripts/clock_split.tcl
  split_slow_clock_nets $::env(ECO_CLOCK_WIRE_DELAY) $::env(ECO_CLOCK_SPAN) \
    $::env(ECO_CLOCK_BUFFER) eco_clock
  puts "After the clock split, on extracted and placement parasitics:"
  eco_slacks
}

unset_case_analysis [get_ports scan_en]
repair_skipping_broken_routes repair_design
set_case_analysis 0 [get_ports scan_en]

# At the top, removing a buffer stopped the incremental route at once
# (GRT-0703, no route segment at a pin of the merged net, run 16); with
# ECO_SKIP_BUFFER_REMOVAL set, repair only sizes, swaps and adds cells.
set timing_options [list -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100]
if {[info exists ::env(ECO_SKIP_BUFFER_REMOVAL)] && $::env(ECO_SKIP_BUFFER_REMOVAL)} {
  lappend timing_options -skip_buffer_removal
}
repair_skipping_broken_routes [concat repair_timing -setup $timing_options]
unset_dont_use $::env(HOLD_CELLS)
repair_skipping_broken_routes repair_hold_by_mode
global_connect

puts "Repaired, on extracted and placement parasitics:"
eco_slacks

# Unchanged cells are locked, so that legalization moves only the new and
# resized ones.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set state [dict get $before [$inst getName]]
    if {[lindex $state 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
# Instances named in ECO_CLEAR_INSTS have their nets rerouted too: the
# router stops with DRT-1231 on a pin without an access point when it
# rips up a routed net whose pins got none (eco_route.tcl names them).
if {[info exists ::env(ECO_CLEAR_INSTS)]} {
  foreach name $::env(ECO_CLEAR_INSTS) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "ECO_CLEAR_INSTS: $name is not in the database, left out"
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
}
# With ECO_ROUTE_FROM_GUIDES set, every net loses its wires and the route
# starts from the guides, as the first detailed route does. Routing on
# from the routed top stopped with DRT-1231 (eco_route.tcl) on pins that
# the ECO had not touched: a worker takes in a routed net's pin whose
# access points all lie outside the worker's box.
if {[info exists ::env(ECO_ROUTE_FROM_GUIDES)] && $::env(ECO_ROUTE_FROM_GUIDES)} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"

global_route -end_incremental

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Routed nets are kept, and only the markers and the nets without wires
# are worked on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_ROOT)/scripts/eco_route.tcl
eco_detailed_route $level_build/reports/eco_drc.rpt

check_antennas -report_file $level_build/reports/eco_antennas.txt
# Extracted timing after the ECO is reported by the final stage.
write_stage 5_eco
