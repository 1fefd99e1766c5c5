# ==========================================================================
# clock_pins.tcl  Buffers beside register clock pins with slow edges
# ==========================================================================

# On the routed top, a few leaf nets reach some of their registers through
# long thin wires, and those clock pins missed the clock-pin slew limit at
# typical (run 25r: 13 pins, up to 145.0 ps against 60 ps); the clock
# gates' clones there drive registers spread over 50 um. Each register
# clock pin whose slew passes limit (ps, the worst of the loaded corners)
# is handed, with the other such pins of its net within radius um of the
# group's first pin, to a new buffer of kind cell at the group's centre.
# The new nets are marked as clock nets. Returns the number of buffers
# added.
proc buffer_slow_clock_pins {limit cell prefix {radius 15.0}} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF" || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {![llength $net]} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    dict lappend groups [get_full_name $net] [list $pin $slew $x $y]
  }
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$radius * $dbu}]
  set clusters {}
  dict for {net_name pins} $groups {
    set heads {}
    set members [dict create]
    foreach entry $pins {
      lassign $entry pin slew x y
      set home -1
      for {set k 0} {$k < [llength $heads]} {incr k} {
        lassign [lindex $heads $k] hx hy
        if {abs($x - $hx) + abs($y - $hy) <= $reach} { set home $k; break }
      }
      if {$home < 0} {
        set home [llength $heads]
        lappend heads [list $x $y]
      }
      dict lappend members $home $entry
    }
    dict for {k entries} $members {
      lappend clusters [list $net_name $entries]
    }
  }
  set added 0
  foreach cluster $clusters {
    lassign $cluster net_name pins
    set sx 0.0
    set sy 0.0
    set load_pins {}
    set worst 0.0
    foreach entry $pins {
      lassign $entry pin slew x y
      set worst [expr {max($worst, $slew)}]
      lappend load_pins $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set count [llength $load_pins]
    set location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
    # insert_buffer crashes without -buffer_name and -net_name.
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $load_pins \
      -location $location -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    # insert_buffer appends a number to the names given, so the new net
    # is found from a load pin.
    set new_net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
    $new_net setSigType CLOCK
    set buffer NULL
    foreach iterm [$new_net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "NULL" || [[$buffer getMaster] getName] ne $cell} {
      error "buffer_slow_clock_pins: no new $cell drives [$new_net getName]"
    }
    puts [format "Clock pins over %.0f ps on %s: %d, worst %.1f ps, %s at (%.1f, %.1f)" \
      $limit $net_name $count $worst [$buffer getName] {*}$location]
    incr added
  }
  return $added
}
