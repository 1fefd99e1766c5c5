# ==========================================================================
# view_timing.tcl  Port figures of a Liberty view or the flat netlists
# ==========================================================================

# One sta session at one corner, with its settings in the VIEW_* variables
# that scripts/view_timing.sh sets. VIEW_SESSION is "view" (the block as
# one Liberty cell) or "flat" (the top's and the tile's netlists with
# their SPEF).

set design   $::env(VIEW_DESIGN)
set session  $::env(VIEW_SESSION)
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

# As in flat_timing.tcl: a timing group on an output port, and arc names
# of the kit's later fast SIMPLE RVT release.
suppress_msg 1212 1111

foreach file $::env(VIEW_LIBERTY) {
  read_liberty $file
}

if {$session eq "view"} {
  # The view's cell in a wrapper of the same ports, which are taken from
  # the top's netlist.
  if {![llength [get_lib_cells -quiet */$design]]} {
    fail "no Liberty cell $design in $::env(VIEW_LIBERTY)"
    puts "SESSION FAIL"
    exit 1
  }
  set declarations {}
  set connections {}
  set inside 0
  set channel [open $::env(VIEW_NETLIST)]
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range $name;"
      lappend connections $name
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} {
    fail "no ports of $design in $::env(VIEW_NETLIST)"
  }
  set wrapper $::env(VIEW_REPORTS)/wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_view ([join $connections {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  $design block ([join [lmap name $connections {string cat . $name ( $name )}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_view
  puts "Wrapper ports: [llength $declarations]"
} else {
  set tile_design $::env(VIEW_TILE_DESIGN)
  if {[llength [get_lib_cells -quiet */$tile_design]]} {
    fail "a Liberty view of $tile_design is loaded, so the tiles would not be expanded"
  }
  read_verilog $::env(VIEW_TILE_NETLIST)
  read_verilog $::env(VIEW_NETLIST)
  link_design $design
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The view is written without port delays, port loads, derates, driving
# cells or uncertainty, so both sessions time the ports under bare clocks,
# and a figure is the Liberty arc's own quantity. Loads go before the
# SPEF, since sta times a later load wrongly until the SPEF is read again.
foreach {clock period} $::env(VIEW_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $::env(VIEW_LOAD) [all_outputs]

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# As in flat_timing.tcl: the top's SPEF ends at the tile pins and each
# tile's SPEF at its ports.
if {$session eq "flat"} {
  set tiles [get_cells -quiet -filter "ref_name == $tile_design" *]
  puts "Tiles: [llength $tiles]"
  read_spef $::env(VIEW_TOP_SPEF)
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      fail "[get_full_name $tile] is not expanded from the tile's netlist"
    }
    read_spef -path [get_full_name $tile] $::env(VIEW_TILE_SPEF)
  }
  report_parasitic_annotation
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

# Setup and hold of an input, as in write_timing_model: the margin
# against the clock pin with the data launched at 0, the worst over the
# endpoints that the clock captures. Clock to output at the view's load,
# latest and earliest.
proc worst_slack {from to delay} {
  set ends [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc figure {line} {
  puts "FIGURE $line"
  lappend ::figures $line
}

set figures {}
set modes $::env(VIEW_MODES)
if {$session eq "view"} {
  set modes [list [lindex $modes 0]]
}
foreach {mode scan_en_value} $modes {
  if {$session eq "flat"} {
    set_case_analysis $scan_en_value [get_ports scan_en]

    # As in flat_timing.tcl: with scan_en at 1 the kit's clock gate model
    # passes no rising edge, so the gates' test enables are held at 0 in
    # shift and the gated flops stay clocked.
    set gate_enables [get_pins -quiet -hierarchical -filter "lib_pin_name == SE" *]
    set gate_enables [lmap pin $gate_enables {
      expr {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
    }]
    if {[llength $gate_enables]} {
      set_case_analysis 0 $gate_enables
    }
  }
  foreach item [split [string trim $::env(VIEW_ITEMS)] "\n"] {
    lassign $item interface port clock direction item_modes
    if {$session eq "flat" && $mode ni [split $item_modes ,]} continue
    set object [get_ports -quiet $port]
    if {![llength $object]} {
      fail "no port $port"
      continue
    }
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $object
      set setup [worst_slack $object [get_clocks $clock] max]
      set hold  [worst_slack $object [get_clocks $clock] min]
      unset_input_delay -clock $clock $object
      foreach {check value} [list setup [expr {$setup eq "" ? "" : $period - $setup}] hold [expr {$hold eq "" ? "" : -$hold}]] {
        if {$value eq ""} {
          fail "$port has no $check path to $clock"
          set value -
        } else {
          set value [format %.1f $value]
        }
        figure [list $interface $port $check $clock $mode $value]
      }
    } else {
      set_output_delay 0 -clock $clock $object
      set late  [worst_slack [get_clocks $clock] $object max]
      set early [worst_slack [get_clocks $clock] $object min]
      unset_output_delay -clock $clock $object
      foreach {check value} [list clock_to_output [expr {$late eq "" ? "" : $period - $late}] clock_to_output_min $early] {
        if {$value eq ""} {
          fail "$port has no path from $clock"
          set value -
        } else {
          set value [format %.1f $value]
        }
        figure [list $interface $port $check $clock $mode $value]
      }
    }
  }
}

set channel [open $::env(VIEW_REPORTS)/figures.txt w]
puts $channel [join $figures "\n"]
close $channel
puts "SESSION [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
