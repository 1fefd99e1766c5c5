# ==========================================================================
# clock_leaves.tcl  Size and delay the leaf drivers of the clock tree
# ==========================================================================

# A clock gate whose registers see a clock slew above limit ps at SS is
# split in two, each half on a copy of the gate beside it. With every gate
# driving its registers directly, the widest gate nets reached 78 ps at SS
# and 68 ps at TT, over the 60 ps that sign-off allows at TT.
proc split_slow_gates {limit} {
  set slow {}
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set out [get_pins -of_objects $gate -filter "name == GCLK"]
    set worst 0.0
    set count 0
    foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max_rise])}]
      incr count
    }
    if {$worst > $limit && $count > 1} {
      lappend slow [list [sta::sta_to_db_inst $gate] $count]
    }
  }
  set made 0
  foreach item $slow {
    lassign $item inst count
    incr made [clone_gate $inst [expr {($count + 1) / 2}] _split]
  }
  puts "Clock gates split for slew: [llength $slow], copies made: $made"
  return $made
}

# A clock gate with a register clocked later than limit ps at SS takes the
# stronger cell. These are the gates whose registers spread over the widest
# nets after cloning.
proc upsize_late_gates {cell limit} {
  set master [[ord::get_db] findMaster $cell]
  set sized 0
  foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    set out [get_pins -of_objects $gate -filter "name == GCLK"]
    set latest 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set latest [expr {max($latest, [get_property $load arrival_max_rise])}]
    }
    if {$latest <= $limit} continue
    [sta::sta_to_db_inst $gate] swapMaster $master
    incr sized
  }
  puts "Clock gates upsized: $sized"
}

# Macros (SRAMs, the tiles at the top) are left out. A leaf driver (a
# clock gate, or a buffer of the ungated tree) whose
# registers are clocked on average more than margin ps ahead of the
# reference gets one buffer in front of its clock input, placed at the
# driver. The builder balances the gated against the ungated registers
# with whole delay buffers on their mean arrivals only. The reference is
# the latest register, or with reference below 1 that quantile of the
# registers' arrivals, taken once before any pad: the pads load the tree
# above them, and a reference taken again each round moved 23 ps later
# over three rounds (trial 25). With rounds above 1, drivers still short
# of the reference are padded again.
proc pad_early_drivers {cell margin {rounds 1} {reference 1.0}} {
  set padded 0
  for {set round 0} {$round < $rounds} {incr round} {
    if {$round > 0} {
      estimate_parasitics -placement
    }
    set latest 0.0
    set drivers [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $driver]} continue
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $arrival
    }
    if {$round == 0} {
      set target $latest
      if {$reference < 1.0} {
        set all [lsort -real [concat {*}[dict values $drivers]]]
        set target [lindex $all [expr {int($reference * ([llength $all] - 1))}]]
      }
    }
    set before $padded
    dict for {name arrivals} $drivers {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$mean > $target - $margin} continue
      set driver [get_cells $name]
      set input [get_pins -of_objects $driver -filter "direction == input && is_clock == 1"]
      if {![llength $input]} {
        set input [get_pins -of_objects $driver -filter "direction == input"]
      }
      set location [[sta::sta_to_db_inst $driver] getLocation]
      # insert_buffer crashes without -buffer_name and -net_name.
      insert_buffer -buffer_cell $cell -load_pins $input \
        -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name clock_pad_$padded -net_name clock_pad_net_$padded
      incr padded
    }
    puts [format "Leaf drivers padded: %d of %d, reference %.1f ps, latest register %.1f ps" \
      [expr {$padded - $before}] [dict size $drivers] $target $latest]
    if {$padded == $before} break
  }
}

# Clock pins of macros other than the tiles (the SRAMs at the top) each
# have a buffer of their own off a trunk tap, and came 100 to 150 ps
# ahead of the registers (run 24's tree stage, placement estimate). Each
# such pin more than margin ps ahead of the registers' mean arrival gets
# buffers in front of its pin buffer, in rounds: one, then as many as the
# first one's delay says are missing, then one more where still short.
# pins are the macros' clock pins as inst/pin names.
proc pad_macro_clocks {cell margin pins {rounds 4}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set first [dict create]
  set step [dict create]
  set padded 0
  for {set round 0} {$round < $rounds} {incr round} {
    set inserted 0
    foreach name $pins {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$round == 0} {
        dict set first $name $arrival
      }
      set short [expr {$mean - $margin - $arrival}]
      if {$short <= 0} continue
      set count 1
      if {$round == 1 && [dict exists $step $name]} {
        set gain [expr {$arrival - [dict get $step $name]}]
        if {$gain > 1.0} {
          set count [expr {max(1, int(floor($short / $gain)))}]
        }
      }
      if {$round == 0} {
        dict set step $name $arrival
      }
      set driver [get_cells -of_objects [get_pins -of_objects \
        [get_nets -of_objects [get_pins $name]] -filter "direction == output"]]
      for {set k 0} {$k < $count} {incr k} {
        set input [get_pins -of_objects $driver -filter "direction == input"]
        set location [lmap value [[sta::sta_to_db_inst $driver] getLocation] {ord::dbu_to_microns $value}]
        # The new buffer's name gets a number appended: find it by its net.
        insert_buffer -buffer_cell $cell -load_pins $input -location $location \
          -buffer_name clock_pad_macro_$padded -net_name clock_pad_macro_net_$padded
        set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] \
          -filter "direction == output"]]
        incr padded
        incr inserted
      }
    }
    if {!$inserted} break
    estimate_parasitics -placement
  }
  foreach name $pins {
    puts [format "  %s %.1f -> %.1f ps (registers' mean %.1f ps)" $name \
      [dict get $first $name] [get_property [get_pins $name] arrival_max_rise] $mean]
  }
  puts "Macro clock pads: $padded"
  return $padded
}
