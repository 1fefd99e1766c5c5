# ==========================================================================
# flat_timing.tcl  Flat timing and clock tree of both levels
# ==========================================================================

# One sta session for one mode at one corner, with its settings in the
# FLAT_* variables that scripts/flat_timing.sh sets.

set design       $::env(FLAT_DESIGN)
set tile_design  $::env(FLAT_TILE_DESIGN)
set clock_name   $::env(FLAT_CLOCK)
set reports      $::env(FLAT_REPORTS)
set failures     0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# Run a script in the caller's scope and return what sta reported, which
# is also printed. sta's with_output_to_variable would hide its errors.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    error $result
  }
  return $text
}

proc names {objects} {
  set found {}
  foreach object $objects {
    lappend found [get_full_name $object]
  }
  return $found
}

# --------------------------------------------------------------------------
# Libraries and netlists
# --------------------------------------------------------------------------

# The same kit messages as in the flow: a timing group on an output port,
# and arc names of the later fast SIMPLE RVT release.
suppress_msg 1212 1111

# Standard cells go first, so that their ps and fF set the units.
foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_MACRO_LIBERTY)] {
  read_liberty $file
}
if {[llength [get_lib_cells -quiet */$tile_design]]} {
  fail "a Liberty view of $tile_design is loaded, so the tiles would not be expanded"
}

read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
set link_text [captured { link_design $design }]

# Physical-only cells without Liberty (tap cells) link as empty black
# boxes. A black box with connections means a missing module or cell.
foreach {- module} [regexp -all -inline {module (\S+) not found} $link_text] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $module" *] {
    if {[llength [get_pins -quiet -of_objects $cell]]} {
      fail "[get_full_name $cell] is a black box of $module with connections"
      break
    }
  }
}

set tiles [get_cells -quiet -filter "ref_name == $tile_design" *]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
  fail "[llength $tiles] instances of $tile_design, not $::env(FLAT_TILE_COUNT)"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical] || ![llength [get_cells -quiet [get_full_name $tile]/*]]} {
    fail "[get_full_name $tile] is not expanded from the tile's netlist"
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The top's SPEF ends at the tile pins and each tile's SPEF at its ports,
# and sta joins the two halves of every boundary net.
set spef_text [captured {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile [names $tiles] {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
}]
set spef_warnings [regexp -all -line {^Warning} $spef_text]
puts "SPEF warnings: $spef_warnings"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The SDCs count port budgets from the mean clock arrival once the tree
# is built, so they are read after the parasitics.
set ::clock_tree_built 1
set sdc_text [captured { read_sdc $::env(FLAT_SDC) }]
if {[regexp -line {^(Warning|Error).*$} $sdc_text message]} {
  fail "the constraints gave messages, the first: $message"
}
set_propagated_clock [all_clocks]

# With scan_en at 1 the clock gates' test enables are held at 1, and the
# kit's gate model then passes no rising edge in sta, although the cell
# passes the clock. Their SE pins are held at 0 instead, which leaves the
# clock arc to the free enable, so that the gated flops are timed.
set gate_enables [get_pins -quiet -hierarchical -filter "lib_pin_name == SE" *]
set gate_enables [lmap pin $gate_enables {
  expr {[string match $::env(FLAT_GATE_CELLS) [get_property [get_cells -of_objects $pin] ref_name]] ? $pin : [continue]}
}]
if {$::env(FLAT_MODE) eq "shift" && [llength $gate_enables]} {
  set_case_analysis 0 $gate_enables
  puts "Clock gate test enables held at 0 for timing: [llength $gate_enables]"
}

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------

# A cell output that has no net (a spare output), or whose net has no
# load (an unread SRAM output, a trunk tap with no sinks), has nothing to
# annotate: the extractor writes no net without wires. Every other driver,
# ports included, and every load of its net must be annotated.
set annotation_text [captured { report_parasitic_annotation -report_unannotated }]

set section ""
set unannotated {}
foreach line [split $annotation_text "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "whole" : "partial"}]
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend unannotated $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} {
      lappend unannotated $name
    }
  }
}
foreach tile [concat top [names $tiles]] {
  set count 0
  foreach name $unannotated {
    set owner [expr {[string match */* $name] ? [lindex [split $name /] 0] : "top"}]
    if {$owner eq $tile || ($tile eq "top" && $owner ni [names $tiles])} {
      incr count
    }
  }
  puts [format "Unannotated drivers in %-10s %d" $tile $count]
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers with a net are not fully annotated, the first [lindex $unannotated 0]"
}

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------

set slack_text [captured {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}]
foreach {key pattern} {
  setup_wns {worst slack max (\S+)}
  setup_tns {tns max (\S+)}
  hold_wns  {worst slack min (\S+)}
  hold_tns  {tns min (\S+)}
} {
  if {![regexp $pattern $slack_text -> value] || ![string is double -strict $value]} {
    fail "no $key figure in the report"
    set value -
  }
  set figure($key) $value
}
foreach key {setup_wns hold_wns} {
  if {[string is double -strict $figure($key)] && $figure($key) < 0} {
    fail "$key is $figure($key) ps"
  }
}

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance} -digits 1 > $reports/setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew capacitance} -digits 1 > $reports/hold.txt

# Unconstrained endpoints are counted. Anything else check_setup finds
# fails.
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay > $reports/check_setup.txt
set channel [open $reports/check_setup.txt]
set setup_text [read $channel]
close $channel
if {[string trim $setup_text] ne ""} {
  fail "check_setup: [lindex [split [string trim $setup_text] "\n"] 0] (in $reports/check_setup.txt)"
}
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.txt
set channel [open $reports/unconstrained.txt]
regexp {There are (\d+) unconstrained} [read $channel] -> unconstrained
close $channel
puts "Unconstrained endpoints: [expr {[info exists unconstrained] ? $unconstrained : 0}]"

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Sinks are the clock pins of every register and SRAM macro on the clock,
# in the tiles too. Arrivals are late ones, with the SDC's derate, and
# include the driving cell at the port. A pin without a clock is never
# asked for its arrival, because sta crashes on that.
set sinks [dict create]
foreach pin [all_registers -clock $clock_name -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach macro $::env(FLAT_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      if {$clock_name in [names [get_property $pin clocks]]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

# Every sink takes the rising edge. Where the pin's latest rise is later
# than its latest fall, the rise might come from the falling clock edge, so
# the arrival of the rising clock edge is read from report_arrival instead.
# A pin that the rising edge does not reach gives an empty arrival.
proc rising_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {[string is double -strict $rise] && abs($rise) < 1e20 && $rise <= $fall} {
    return $rise
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {[regexp "\\($::clock_name \\^\\) r \\S+:(\\S+)" $text -> late] && [string is double -strict $late]
      && abs($late) < 1e20} {
    return $late
  }
  return ""
}

set latency [dict create]
set unmeasured {}
dict for {name pin} $sinks {
  set time [rising_arrival $pin]
  if {$time eq ""} {
    lappend unmeasured $name
  } else {
    dict set latency $name $time
  }
}
if {[llength $unmeasured]} {
  fail "[llength $unmeasured] sinks get no rising edge from $clock_name, the first [lindex $unmeasured 0]"
}

# Clock gates: their own delay, and which sinks lie behind them
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(FLAT_GATE_CELLS)" *]
set gate_delays {}
set closed_gates 0
set gated [dict create]
foreach gate $gates {
  set input  [get_pins -of_objects $gate -filter "is_clock == 1 && direction == input"]
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {![llength [get_property $output clocks]]} continue
  set late_out [rising_arrival $output]
  set late_in  [rising_arrival $input]
  if {$late_out eq "" || $late_in eq ""} {
    incr closed_gates
    continue
  }
  lappend gate_delays [expr {$late_out - $late_in}]
  set queue [list $output]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    foreach load [get_fanout -from $driver -flat -pin_levels 1] {
      set load_name [get_full_name $load]
      if {$load_name eq [get_full_name $driver]} continue
      if {[dict exists $sinks $load_name]} {
        dict set gated $load_name 1
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell liberty_cell]
      if {$master eq "NULL"} continue
      if {[get_property $master is_buffer] || [get_property $master is_inverter]
          || [string match $::env(FLAT_GATE_CELLS) [get_property $cell ref_name]]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
}

# Figures in ps to one decimal, and "-" where there is none
proc ps {value} {
  if {[string is double -strict $value]} {
    return [format %.1f $value]
  }
  return -
}

proc spread {values} {
  if {![llength $values]} {
    return {- -}
  }
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set all_times {}
set gated_times {}
set direct_times {}
dict for {name time} $latency {
  lappend all_times $time
  if {[dict exists $gated $name]} {
    lappend gated_times $time
  } else {
    lappend direct_times $time
  }
}
lassign [spread $all_times] earliest latest
lassign [spread $gated_times] gated_earliest gated_latest
lassign [spread $direct_times] direct_earliest direct_latest
lassign [spread $gate_delays] gate_least gate_most

if {![llength $all_times]} {
  fail "no sink of $clock_name has an arrival"
  set skew -
} else {
  set skew [expr {$latest - $earliest}]
  if {$latest > $::env(FLAT_INSERTION_PS)} {
    fail [format "insertion delay %.1f ps at %s, over %s ps" $latest \
      [lindex [dict keys [dict filter $latency value $latest]] 0] $::env(FLAT_INSERTION_PS)]
  }
  if {$skew > $::env(FLAT_SKEW_PS)} {
    fail [format "skew %.1f ps (%.1f to %.1f), over %s ps" $skew $earliest $latest $::env(FLAT_SKEW_PS)]
  }
}

# The sinks by latency, latest first
set channel [open $reports/clock_sinks.txt w]
foreach {name time} [lsort -stride 2 -index 1 -real -decreasing [dict get $latency]] {
  puts $channel [format "%8.1f  %-6s  %s" $time [expr {[dict exists $gated $name] ? "gated" : "direct"}] $name]
}
foreach name $unmeasured {
  puts $channel [format "%8s  %-6s  %s" - none $name]
}
close $channel

puts "Clock $clock_name: [dict size $latency] sinks, arrival [ps $earliest] to [ps $latest] ps, skew [ps $skew] ps"
puts "  behind gates: [llength $gated_times] sinks, [ps $gated_earliest] to [ps $gated_latest] ps"
puts "  direct:       [llength $direct_times] sinks, [ps $direct_earliest] to [ps $direct_latest] ps"
puts "  [llength $gate_delays] clock gates, CLK to GCLK [ps $gate_least] to [ps $gate_most] ps"
if {$closed_gates} {
  puts "  $closed_gates clock gates pass no rising edge"
}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------

puts [list RESULT $::env(FLAT_MODE) $::env(FLAT_CORNER) $figure(setup_wns) $figure(setup_tns) $figure(hold_wns) \
  $figure(hold_tns) [dict size $latency] [ps $earliest] [ps $latest] [ps $skew] [llength $gate_delays] \
  [ps $gate_least] [ps $gate_most] [llength $gated_times] $spef_warnings $failures]
puts "SESSION [expr {$failures ? "FAIL" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
