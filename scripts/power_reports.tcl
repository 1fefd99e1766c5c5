# ==========================================================================
# power_reports.tcl  Power by partition, group and clock tree level
# ==========================================================================

# Sourced at the end of power_modes.tcl, on its netlists, parasitics and
# activity.

set scene [sta::cmd_scene]
set step_start [clock seconds]
set steps [open $out/sta_steps.txt a]
set breakdown [open $out/breakdown.txt w]

proc accumulate {variable keys value} {
  upvar 1 $variable table
  if {[dict exists $table {*}$keys]} {
    set value [expr {[dict get $table {*}$keys] + $value}]
  }
  dict set table {*}$keys $value
}

# all_registers holds the SRAMs too, which count as macros here.
set registers [dict create]
foreach register [all_registers -cells] {
  if {[get_property $register is_macro] || [get_property $register is_memory]} continue
  dict set registers [get_full_name $register] 1
}

# --------------------------------------------------------------------------
# Partitions, groups and clock levels
# --------------------------------------------------------------------------

# The groups are those of report_power: macros, then cells whose outputs
# all carry a clock, then registers and other sequential cells, then the
# rest. A clock cell's level comes from its partition, its cell and its
# name. Names that no rule covers are kept apart so that they show up.
set totals [dict create]
set levels [dict create]
set patterns [dict create]
set pin_counts [dict create band [llength [get_ports *]]]
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  set name [get_full_name $instance]
  set partition band
  set local $name
  regexp {^(u_tile_[0-9]+)/(.*)$} $name -> partition local
  lassign [sta::instance_power $instance $scene] internal switching leakage

  set clock_cell 1
  set clocks {}
  foreach pin [get_pins -of $instance] {
    set direction [get_property $pin direction]
    if {$direction eq "internal"} continue
    accumulate pin_counts [list $partition] 1
    if {$direction ni {output bidirect tristate}} continue
    set pin_clocks [get_property $pin clocks]
    if {$pin_clocks eq ""} {
      set clock_cell 0
    }
    foreach clock $pin_clocks {
      lappend clocks [get_property $clock full_name]
    }
  }
  set clocks [lsort -unique $clocks]

  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    set group macro
    puts $breakdown "macro [get_property $instance ref_name] $name"
  } elseif {$clock_cell} {
    set group clock
  } elseif {[dict exists $registers $name] || [get_property $instance is_clock_gate]} {
    set group sequential
  } else {
    set group combinational
  }
  foreach field {internal switching leakage} {
    accumulate totals [list $partition $group $field] [set $field]
  }
  accumulate totals [list $partition $group count] 1
  if {$group ne "clock"} continue

  # Clock levels
  set gate [get_property $instance is_clock_gate]
  if {$partition ne "band"} {
    set level [expr {$gate ? "tile_gates" : "tile_trees"}]
  } elseif {[regexp {^u_tile_gate_} $local]} {
    set level tile_branch
  } elseif {$gate} {
    set level top_gates
  } elseif {[regexp {^clkbuf_trunk_} $local]} {
    set level trunk
  } elseif {[regexp {^clkbuf_tiles?_} $local]} {
    set level tile_branch
  } elseif {$clocks eq "cfg_clk"} {
    set level configuration_tree
  } elseif {[regexp {^(clkbuf_|clknet_|clock_pad_|clkload|close_clock_|delaybuf_)} $local]} {
    set level top_trees
  } else {
    regsub -all {[0-9]+} $local N pattern
    set level other:$pattern
  }
  foreach field {internal switching leakage} {
    accumulate levels [list $level $field] [set $field]
  }
  accumulate levels [list $level count] 1
  regsub -all {[0-9]+} $local N pattern
  accumulate patterns [list "$level [get_property $instance ref_name] $pattern [join $clocks ,]"] 1
}

dict for {partition groups} $totals {
  dict for {group values} $groups {
    dict with values {
      puts $breakdown [format "partition %s %s %.6e %.6e %.6e %d" \
        $partition $group $internal $switching $leakage $count]
    }
  }
}
dict for {level values} $levels {
  dict with values {
    puts $breakdown [format "level %s %.6e %.6e %.6e %d" $level $internal $switching $leakage $count]
  }
}
dict for {key count} $patterns {
  puts $breakdown "pattern $key $count"
}
dict for {partition count} $pin_counts {
  puts $breakdown "pins $partition $count"
}
puts $steps "breakdown [expr {[clock seconds] - $step_start}]"
set step_start [clock seconds]

# --------------------------------------------------------------------------
# Register clock pins
# --------------------------------------------------------------------------

# report_power keeps a register's clock pin power inside its internal
# power. It is found again with every other register pin held still at
# its own duty and the clock pins held at their own activity, which leaves
# the internal power of clock edges that change no state. This changes the
# activities, so it comes last. Every pin's activity is read before any is
# set, because each set makes the next read propagate the activities again.
set held {}
dict for {name present} $registers {
  foreach pin [get_pins -of [get_cells $name]] {
    if {[get_property $pin direction] eq "internal"} continue
    lassign [get_property $pin activity] density duty
    if {![get_property $pin is_register_clock]} {
      set density 0.0
    }
    lappend held $pin $density $duty
  }
}
foreach {pin density duty} $held {
  sta::set_power_pin_activity $pin $density $duty
}

set clock_pins [dict create]
dict for {name present} $registers {
  set partition band
  regexp {^(u_tile_[0-9]+)/} $name -> partition
  set internal [lindex [sta::instance_power [get_cells $name] $scene] 0]
  accumulate clock_pins [list $partition] $internal
}
dict for {partition internal} $clock_pins {
  puts $breakdown [format "register_clock %s %.6e" $partition $internal]
}
puts $steps "register_clock [expr {[clock seconds] - $step_start}]"
puts $breakdown "end"
close $breakdown
close $steps
