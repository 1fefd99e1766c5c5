# ==========================================================================
# clock_split.tcl  Clock nets split where their wires are slow
# ==========================================================================

# split_slow_clock_nets DELAY SPAN BUFFER PREFIX works on a timed design
# with propagated clocks. Each clock net whose slowest sink comes more than
# DELAY ps after its driver's output (worst corner) is split:
#   - its sinks are cut in two along the longer side of their box, and
#     each half whose centre lies more than SPAN um from the driver gets a
#     BUFFER at that centre, or half way to it when it lies more than two
#     spans away;
#   - a net with one sink far away gets a repeater half way.
# New nets are split again in later rounds, up to four. Sinks keep their
# place; the new buffers still need legalizing. On the routed top, single
# clock wires had taken up to 150 ps (the trunk's spans across the band,
# and leaf nets whose sinks lie far apart along the output edge), with
# slews up to 460 ps at their sinks.

# The database keeps brackets in names escaped, so its names serve as
# patterns that match themselves.
proc clock_split_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc clock_split_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Wire delay of a net: its latest sink arrival less its driver's output
# arrival, in ps.
proc clock_split_wire_delay {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    return [list "" 0]
  }
  set start [get_property [clock_split_pin $driver] arrival_max_rise]
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [get_property [clock_split_pin $iterm] arrival_max_rise]
    if {$arrival - $start > $worst} {
      set worst [expr {$arrival - $start}]
    }
  }
  return [list $driver $worst]
}

proc clock_split_net {net driver span buffer name_stem} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span * $dbu}]
  lassign [clock_split_centre $driver] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [clock_split_centre $iterm] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups {}
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] iterm x y
    if {abs($x - $dx) + abs($y - $dy) > $span} {
      lappend groups [list $sinks [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]]
    }
  } else {
    set xs [lmap s $sinks {lindex $s 1}]
    set ys [lmap s $sinks {lindex $s 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$wide >= $tall ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    foreach part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 1}]] / [llength $part]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap s $part {lindex $s 2}]] / [llength $part]}]
      if {abs($cx - $dx) + abs($cy - $dy) > $span} {
        if {abs($cx - $dx) + abs($cy - $dy) > 2 * $span} {
          set cx [expr {($cx + $dx) / 2}]
          set cy [expr {($cy + $dy) / 2}]
        }
        lappend groups [list $part $cx $cy]
      }
    }
  }
  set made 0
  foreach group $groups {
    lassign $group part cx cy
    set pins [lmap s $part {clock_split_pin [lindex $s 0]}]
    set name ${name_stem}_$made
    insert_buffer -buffer_cell $buffer \
      -net [get_nets [$net getName]] -load_pins $pins \
      -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer may number the names that it is given, so the new net
    # is found from a moved sink.
    set new_net [[lindex $part 0 0] getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq [$net getName]} {
      error "clock_split: insert_buffer moved no sink of [$net getName]"
    }
    $new_net setSigType CLOCK
    incr made
  }
  return $made
}

# Nets named in skip (a designed trunk) are left as they are.
proc split_slow_clock_nets {delay span buffer prefix {skip {}}} {
  set skipped [dict create]
  foreach name $skip {
    dict set skipped $name 1
  }
  set total 0
  for {set round 1} {$round <= 4} {incr round} {
    set slow {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK" || [dict exists $skipped [$net getName]]} continue
      lassign [clock_split_wire_delay $net] driver wire
      if {$driver ne "" && $wire > $delay} {
        lappend slow [list $net $driver $wire]
      }
    }
    set made 0
    set index 0
    foreach item $slow {
      lassign $item net driver wire
      puts [format "Clock net %s: %.1f ps in its wire" [$net getName] $wire]
      incr made [clock_split_net $net $driver $span $buffer ${prefix}_${round}_$index]
      incr index
    }
    incr total $made
    puts [format "Clock split round %d: %d slow nets, %d buffers" $round [llength $slow] $made]
    if {$made == 0} break
  }
  puts "Clock split: $total buffers in all"
  return $total
}

# --------------------------------------------------------------------------
# Clock gates whose registers lie far apart
# --------------------------------------------------------------------------

# Splitting by count left gate nets whose few registers spread over up to
# 154 um (half perimeter, run 31's tree stage), and the closing ECO then
# put a buffer at such registers' clock pins for slew. Each gate whose
# registers' box is wider than span um (half perimeter) is split along
# the longer side until every group fits, each group on a copy of the gate
# at its centre.
proc clock_span_groups {sinks span} {
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low  [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 2}]
  set high [lmap item [lrange $keyed $half end] {lindex $item 2}]
  return [concat [clock_span_groups $low $span] [clock_span_groups $high $span]]
}

proc split_wide_gates {pattern span} {
  set block [ord::get_db_block]
  set span [expr {$span * [$block getDbUnitsPerMicron]}]
  set split 0
  set made 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set iterm
    }]
    set groups [clock_span_groups $sinks $span]
    if {[llength $groups] < 2} continue
    incr split
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block $master "[$inst getName]_near$index"]
      set copy_net [odb::dbNet_create $block "[$net getName]_near$index"]
      $copy_net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "GCLK"} {
          [$copy findITerm $pin] connect $copy_net
        } elseif {[$iterm getNet] ne "NULL"} {
          [$copy findITerm $pin] connect [$iterm getNet]
        }
      }
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [group_centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr made
    }
    lassign [group_centre [lindex $groups 0]] x y
    $inst setLocation $x $y
  }
  puts "Clock gates split by span: $split, copies made: $made"
  return $made
}
