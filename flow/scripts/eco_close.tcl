# ==========================================================================
# eco_close.tcl  Closing ECO on the routed database after the main ECO
# ==========================================================================

# The main ECO (eco.tcl) repairs the routed stage broadly and reroutes what
# it changed. What it leaves is small: a few setup paths, slew on nets that
# already have the largest driver, and the router's last markers. This
# stage works on those alone, on the extracted parasitics of 5_eco, and
# reroutes only the nets that it touched:
#   - slew: a pin over CLOSE_SLEW_MARGIN percent under its limit gets its
#     net's driver one size larger; a driver already at the largest size
#     hands the half of its loads furthest from it to a new buffer;
#   - setup: cells on paths under CLOSE_SETUP_MARGIN ps are sized up or
#     swapped to a faster threshold, without new buffers;
#   - clock pins: with CLOSE_CLOCK_SLEW set, register clock pins whose
#     slew passes it get a buffer beside them (clock_pins.tcl);
#   - hold: repaired by mode to CLOSE_HOLD_MARGIN ps;
#   - markers: the signal nets named in the main ECO's router report lose
#     their wires and are routed again; with CLOSE_MARKER_RADIUS above 0,
#     cells with pins on a marker's nets near it are moved first.

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 5_eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::level_build/5_eco.spef
}

proc close_slacks {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_func [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 1 [get_ports scan_en]
  set hold_shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "Setup %.1f ps, hold %.1f ps (func) and %.1f ps (shift), %d slew misses" \
    $setup $hold_func $hold_shift [sta::max_slew_violation_count]]
}

puts "Main ECO, extracted:"
close_slacks

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set before [instance_states]

# --------------------------------------------------------------------------
# Slew
# --------------------------------------------------------------------------

# Pins over the tightened limit, from the slew report of every corner.
proc slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match {*(VIOLATED)*} $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# The next larger cell of the same function, threshold and kind
# (BUFx4 -> BUFx4f/BUFx5 -> ...), or "" when the driver is the largest.
proc larger_master {master} {
  set name [$master getName]
  if {![regexp {^([A-Z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_([A-Z]+)$} $name -> stem size flag vt]} {
    return ""
  }
  set drive [string map {p .} $size]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {![regexp "^${stem}x(\[0-9p\]+)(f?)_ASAP7_75t_${vt}\$" [$candidate getName] -> other_size other_flag]} continue
      set other [string map {p .} $other_size]
      if {$other > $drive && $other < $best_drive && ![close_dont_use [$candidate getName]]} {
        set best $candidate
        set best_drive $other
      }
    }
  }
  return $best
}

proc close_dont_use {name} {
  foreach pattern [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7*] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# In "split" mode only nets whose driver is the largest are worked on; in
# "size" mode only the others. Sizing swaps masters in the database
# directly, and an insert_buffer after such a swap stopped with EST-0104
# (inconsistent parasitics), so sizing comes after every other edit.
proc repair_slew_pins {mode round} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name [slew_pins] {
    # The report prints names plain; the database keeps the brackets of
    # instance names escaped, and those of pin and port names plain (a
    # macro's pin, such as a tile input, has brackets of its own).
    set slash [string last / $name]
    set term NULL
    if {$slash >= 0} {
      set inst_name [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL"} {
        set term [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      }
    } else {
      set term [$block findBTerm $name]
    }
    if {$term eq "NULL"} {
      error "eco_close: slew report names pin $name, which the database does not hold"
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    dict set nets [$net getName] $net
  }
  set resized 0
  set split 0
  foreach net [dict values $nets] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [larger_master [$inst getMaster]]
    if {$master ne ""} {
      if {$mode eq "size"} {
        $inst swapMaster $master
        incr resized
      }
      continue
    }
    if {$mode ne "split"} continue
    # The largest driver already: the far half of the loads goes to a new
    # buffer of the driver's kind, placed at their centre.
    lassign [$inst getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
      }
    }
    if {[llength $loads] < 4} continue
    set loads [lsort -real -decreasing -index 0 $loads]
    set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set pins {}
    set sx 0
    set sy 0
    foreach load $far {
      set iterm [lindex $load 1]
      lappend pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set sx [expr {$sx + [lindex $load 2]}]
      set sy [expr {$sy + [lindex $load 3]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set cx [expr {double($sx) / [llength $far] / $dbu}]
    set cy [expr {double($sy) / [llength $far] / $dbu}]
    # A buffer of the driver's kind where the driver is a buffer, else a
    # BUFx4f of its threshold (run 25f: a flop at its largest allowed size
    # drove a slow net, and insert_buffer refused the flop, RSZ-0211).
    set cell [[$inst getMaster] getName]
    if {![string match BUF* $cell]} {
      regsub {^.*_ASAP7_75t_} $cell {BUFx4f_ASAP7_75t_} cell
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $cx $cy] -buffer_name close_slew_${round}_$split -net_name close_slew_net_${round}_$split
    incr split
  }
  puts [format "Slew %s round %d: %d nets, %d drivers sized up, %d nets split" \
    $mode $round [dict size $nets] $resized $split]
  return [expr {$resized + $split}]
}

# The margin is applied as a design limit under the libraries' own.
set slew_limit [expr {$::env(CLOSE_SLEW_LIMIT) * (1.0 - $::env(CLOSE_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
unset_case_analysis [get_ports scan_en]
for {set round 1} {$round <= 3} {incr round} {
  if {[repair_slew_pins split $round] == 0} break
}
set_case_analysis 0 [get_ports scan_en]
# The libraries' limits apply again.
set_max_transition $::env(CLOSE_SLEW_LIMIT) [current_design]

# Where CLOSE_CLOCK_SLEW is set (ps), register clock pins over it get a
# buffer of CLOSE_CLOCK_BUFFER beside them (clock_pins.tcl), ahead of the
# hold repair, which then sees their clock.
if {[info exists ::env(CLOSE_CLOCK_SLEW)]} {
  source $::env(FLOW_ROOT)/scripts/clock_pins.tcl
  set added [buffer_slow_clock_pins $::env(CLOSE_CLOCK_SLEW) $::env(CLOSE_CLOCK_BUFFER) close_clock]
  puts "Clock pin buffers: $added"
}

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) \
  -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_dont_use $::env(HOLD_CELLS)
foreach value {0 1} {
  set_case_analysis $value [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(CLOSE_HOLD_MARGIN) -max_buffer_percent 5
}
set_case_analysis 0 [get_ports scan_en]

# Drivers that can grow, last (see repair_slew_pins).
set_max_transition $slew_limit [current_design]
unset_case_analysis [get_ports scan_en]
repair_slew_pins size 1
set_case_analysis 0 [get_ports scan_en]
set_max_transition $::env(CLOSE_SLEW_LIMIT) [current_design]
global_connect

puts "Closing repairs, on extracted and placement parasitics:"
close_slacks

# --------------------------------------------------------------------------
# Placement and the nets to reroute
# --------------------------------------------------------------------------

# The main ECO's markers: their boxes (um) and the signal nets in them.
set report $::level_build/reports/eco_drc.rpt
if {![file exists $report]} {
  error "eco_close: the main ECO's router report $report is missing"
}
set markers {}
set channel [open $report]
set marker_nets {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {srcs:(.*)} $line -> sources]} {
    set marker_nets {}
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend marker_nets $name
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend markers [list $x1 $y1 $x2 $y2 $marker_nets]
  }
}
close $channel
puts "Markers of the main ECO's route: [llength $markers]"

# With CLOSE_MARKER_RADIUS above 0, cells whose pins on a marker's nets
# lie within that many um of it are moved: the router kept such markers at the pin edge through
# twenty iterations and a reroute of their nets, so the pins' neighbours
# must change. A blockage over each cell's place keeps legalization from
# putting it back.
set dbu [$block getDbUnitsPerMicron]
set radius [expr {round($::env(CLOSE_MARKER_RADIUS) * $dbu)}]
set moved [dict create]
foreach marker [expr {$radius > 0 ? $markers : {}}] {
  lassign $marker x1 y1 x2 y2 names
  set x1 [expr {round($x1 * $dbu) - $radius}]
  set y1 [expr {round($y1 * $dbu) - $radius}]
  set x2 [expr {round($x2 * $dbu) + $radius}]
  set y2 [expr {round($y2 * $dbu) + $radius}]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
      set box [$iterm getBBox]
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      dict set moved [$inst getName] $inst
    }
  }
}
puts "Cells moved away from markers: [join [dict keys $moved] {, }]"


set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moved [$inst getName]]} continue
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set blockages {}
foreach inst [dict values $moved] {
  set box [$inst getBBox]
  lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
detailed_placement
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [dict values $moved] {
  puts [format "  %s now at %s" [$inst getName] [$inst getLocation]]
}
check_placement -verbose

# A threshold swap keeps footprint and pins, so its nets keep their wires.
proc same_footprint {old new} {
  regsub {_ASAP7_75t_[A-Z]+$} $old {} old_stem
  regsub {_ASAP7_75t_[A-Z]+$} $new {} new_stem
  return [expr {$old_stem eq $new_stem}]
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name]} {
    set old [dict get $before $name]
    if {$old eq $state} continue
    if {[lrange $old 1 2] eq [lrange $state 1 2] && [same_footprint [lindex $old 0] [lindex $state 0]]} continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
set repaired [dict size $touched]

# Signal nets at the main ECO's markers.
set marker_reroutes 0
foreach marker $markers {
  foreach name [lindex $marker 4] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {![dict exists $touched $name]} {
      dict set touched $name $net
      incr marker_reroutes
    }
  }
}

# Instances named in ECO_CLEAR_INSTS have their nets rerouted too, as in
# the main ECO (eco.tcl): run 25f's closing ECO stopped with DRT-1231 on
# the first of them, whose nets it had left routed.
set cleared 0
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
      if {![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr cleared
      }
    }
  }
}

foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Closing ECO nets rerouted: [dict size $touched] ($repaired from repairs and moves, $marker_reroutes more at markers, $cleared from ECO_CLEAR_INSTS)"

global_route -end_incremental

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(FLOW_ROOT)/scripts/eco_route.tcl
eco_detailed_route $level_build/reports/eco_close_drc.rpt

check_antennas -report_file $level_build/reports/eco_close_antennas.txt
write_stage 5_close
