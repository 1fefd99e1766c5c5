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

proc extract_and_read {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::level_build/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::level_build/$name.spef
  }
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

extract_and_read 5_route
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

if {$setup < 0 || $hold < 0} {
  set before [instance_states]

  # Repair builds its buffer trees from placement parasitics, because
  # on the tile it stopped at once when it built them from the routes
  # (RSZ-0074 on a clock gate's enable net).
  global_route -start_incremental
  estimate_parasitics -placement
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_hold_by_mode
  global_connect

  # Unchanged cells are locked, so that legalization moves only the new
  # and resized ones.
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
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO nets rerouted: [dict size $touched]"

  global_route -end_incremental
} else {
  puts "No timing ECO needed"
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

extract_and_read 5_eco
puts "After the ECO, extracted:"
eco_slacks

check_antennas -report_file $level_build/reports/eco_antennas.txt
write_stage 5_eco
