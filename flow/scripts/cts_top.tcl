# ==========================================================================
# cts_top.tcl  Top clock tree, SRAM clock pins and timing repair
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl
source $::env(FLOW_ROOT)/scripts/clone_gates.tcl
source $::env(FLOW_ROOT)/scripts/clock_leaves.tcl

read_libraries
read_stage 3_place
read_constraints

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Clock gates
# --------------------------------------------------------------------------

set gate_master [[ord::get_db] findMaster $::env(CTS_CLOCK_GATE)]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Clock gates: $gates as $::env(CTS_CLOCK_GATE)"

source $::env(FLOW_ROOT)/scripts/clock_split.tcl
set cloned [clone_clock_gates ICG* $::env(CTS_GATE_MAX_SINKS)]
incr cloned [split_wide_gates ICG* $::env(CTS_GATE_MAX_SPAN)]
if {$cloned} {
  global_connect
  detailed_placement
}

# --------------------------------------------------------------------------
# SRAM clock pins
# --------------------------------------------------------------------------

# The tree builder puts SRAMs, tiles and clock gates on one macro tree,
# and then delays the register tree by 330 ps to match the tiles' own
# insertion delay. Macro clock pins are therefore taken off the net here.
# The SRAMs are hung on the register tree once it is built, and the tiles
# get a tree of their own from the clock port, so that their registers,
# which sit about 180 ps below the tile pin, are clocked near the band's.
#
# A tile whose clock pin is driven by a tile gate keeps that net, and the
# gate's clock input is taken off instead: the gate then stands in for
# the tile's pin buffer.
set sram_pins {}
set tile_pins {}
set tile_gates [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    if {[$master getName] eq $::env(TILE_DESIGN)} {
      if {[[$iterm getMTerm] getName] ne "clk"} continue
      if {[$net getName] ne "clk"} {
        set gate NULL
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
          }
        }
        if {$gate eq "NULL" || [[[$gate findITerm CLK] getNet] getName] ne "clk"} {
          error "[$inst getName]/clk is on [$net getName], which no clock gate on clk drives"
        }
        [$gate findITerm CLK] disconnect
        $gate swapMaster [[ord::get_db] findMaster $::env(CTS_TILE_GATE)]
        dict set tile_gates $iterm $gate
        lappend tile_pins $iterm
        continue
      }
      lappend tile_pins $iterm
    } elseif {[$net getName] ne "clk"} {
      continue
    } else {
      lappend sram_pins $iterm
    }
    $iterm disconnect
  }
}
puts "Clock pins taken off the tree: [llength $sram_pins] SRAM, [llength $tile_pins] tile, [dict size $tile_gates] of them behind a tile gate"

# --------------------------------------------------------------------------
# Trunk and taps
# --------------------------------------------------------------------------

# The tree builder put the clock gates on a macro tree of their own, and
# the gated flops at the band's east end were clocked up to 420 ps after
# the ungated flops at its west end. The trunk is therefore built here: a
# buffer where the clock enters the band, a straight run to the band's
# centre, and then one level for each entry of CTS_TOP_FANOUTS, whose
# nodes stand at the centres of equal shares of the band; the last level
# are the taps. Each tap serves the sinks within its share of the band,
# and the tree builder then builds only the local trees below the taps
# and below the clock gates. The tiles hang on the trunk's level
# CTS_TOP_TILE_LEVEL (0 is the centre).
#
# A binary split to 16 taps with a repeater every 60 um put 14 or 15
# buffers in series between the corner pin and the taps (run 20a: the
# registers' mean arrival 552 ps at SS, insertion up to 674 ps flat), so
# the trunk now has few levels and long spans.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set band_x0 1e30
set band_x1 -1e30
set rows_y {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set band_x0 [expr {min($band_x0, [$box xMin])}]
  set band_x1 [expr {max($band_x1, [$box xMax])}]
  lappend rows_y [$box yMin]
}
set rows_y [lsort -integer $rows_y]
set band_y [expr {([lindex $rows_y 0] + [lindex $rows_y end]) / 2}]
set band_length [expr {$band_x1 - $band_x0}]

# Where each clock net built here is driven from, in database units, and
# the name of every net built here, for the non-default rule.
set ::driver_at [dict create]
set ::trunk_nets {}

proc single_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  dict set ::driver_at [$net getName] [list $x $y]
  lappend ::trunk_nets [$net getName]
  return $net
}

# Length of the feed from input_net's driver to (x, y), in database units.
proc feed_length {x y input_net} {
  lassign [dict get $::driver_at [$input_net getName]] x0 y0
  return [expr {abs($x - $x0) + abs($y - $y0)}]
}

# A clock buffer at (x, y) fed from input_net. Where the feed is longer
# than CTS_TOP_TRUNK_SPAN, repeaters stand at equal steps along the way
# (across first, then up or down). steps, where given, sets the number of
# steps, so that siblings at different distances from their parent get
# the same number of repeaters.
proc clock_repeaters {name x y input_net {steps 0}} {
  set span [expr {$::env(CTS_TOP_TRUNK_SPAN) * $::dbu}]
  lassign [dict get $::driver_at [$input_net getName]] x0 y0
  set length [feed_length $x $y $input_net]
  if {$steps <= 0} {
    set steps [expr {max(1, int(ceil($length / double($span))))}]
  }
  set net $input_net
  for {set k 1} {$k < $steps} {incr k} {
    set along [expr {$length * $k / double($steps)}]
    set across [expr {abs($x - $x0)}]
    if {$along <= $across} {
      set rx [expr {$x0 + ($x >= $x0 ? 1 : -1) * $along}]
      set ry $y0
    } else {
      set rx $x
      set ry [expr {$y0 + ($y >= $y0 ? 1 : -1) * ($along - $across)}]
    }
    set net [single_buffer ${name}_rep$k $rx $ry $net]
  }
  return $net
}

proc clock_buffer {name x y input_net {steps 0}} {
  return [single_buffer $name $x $y [clock_repeaters $name $x $y $input_net $steps]]
}

# Number of steps that the longest of these feeds needs.
proc sibling_steps {feeds} {
  set span [expr {$::env(CTS_TOP_TRUNK_SPAN) * $::dbu}]
  set longest 0
  foreach {x y input_net} $feeds {
    set longest [expr {max($longest, [feed_length $x $y $input_net])}]
  }
  return [expr {max(1, int(ceil($longest / double($span))))}]
}

# Sinks of the clock net as they stand, before the trunk takes it over.
set clk_net [$block findNet clk]
set clk_box [[$block findBTerm clk] getBBox]
dict set ::driver_at clk [list [expr {([$clk_box xMin] + [$clk_box xMax]) / 2}] \
  [expr {([$clk_box yMin] + [$clk_box yMax]) / 2}]]
set band_sinks {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend band_sinks $iterm
  }
}

# The corner pin lies below the tile row, where there are no rows, so the
# entry buffer stands on the band's lowest row, as near to the pin as
# placement allows.
set entry [single_buffer clkbuf_trunk_entry $band_x0 [lindex $rows_y 0] $clk_net]
set nodes [list [clock_buffer clkbuf_trunk_l1_0 [expr {$band_x0 + $band_length / 2}] $band_y $entry]]
set trunk_levels [list $nodes]
set level 1
foreach fanout $::env(CTS_TOP_FANOUTS) {
  incr level
  set count [expr {[llength $nodes] * $fanout}]
  set feeds {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$band_x0 + ($i + 0.5) * $band_length / $count}]
    lappend feeds $x $band_y [lindex $nodes [expr {$i / $fanout}]]
  }
  set steps [sibling_steps $feeds]
  set next {}
  set i 0
  foreach {x y parent} $feeds {
    lappend next [clock_buffer clkbuf_trunk_l${level}_$i $x $y $parent $steps]
    incr i
  }
  set nodes $next
  lappend trunk_levels $nodes
}
set tap_nets $nodes
set taps [llength $tap_nets]
puts "Clock trunk: [llength $trunk_levels] levels below the entry, $taps taps"

foreach iterm $band_sinks {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set index [expr {int(floor(($x - $band_x0) * $taps / double($band_length)))}]
  set index [expr {max(0, min($taps - 1, $index))}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $index]
}

# --------------------------------------------------------------------------
# Local trees
# --------------------------------------------------------------------------

# Below the taps and the configuration clock's port. As in the tile, the
# clock gates get no tree of their own and drive their registers
# directly, and the builder groups them as macro sinks.
set tree_nets [lmap net $tap_nets {$net getName}]
lappend tree_nets cfg_clk
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -no_insertion_delay \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) \
  -macro_clustering_max_diameter $::env(CTS_GATE_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the
# trunk tap whose share of the band holds the pin. Hung on the nearest leaf
# of the register tree instead (run 16), an SRAM's clock came 117 ps after
# its leaf buffer at FF, through a long wire into the macro's edge.
set sram_index 0
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set index [expr {int(floor(($x - $band_x0) * $taps / double($band_length)))}]
  set index [expr {max(0, min($taps - 1, $index))}]
  set net [clock_buffer clkbuf_sram_$sram_index $x $y [lindex $tap_nets $index]]
  $iterm connect $net
  puts [format "  %s/%s on tap %d through clkbuf_sram_%d" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $index $sram_index]
  incr sram_index
}

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------

# The tile pins fall in CTS_TOP_TILE_GROUPS groups along the band (4 is
# one for each column). Each group hangs on one buffer at its pins'
# mean x on the band's centre line, fed from the nearest trunk node of
# level CTS_TOP_TILE_LEVEL, and each pin has a buffer beside it, about
# 50 um from the group's buffer. The tile's own tree is about 160 ps deep
# on average, so the tiles leave the trunk above the taps.
set tile_level $::env(CTS_TOP_TILE_LEVEL)
set tile_nodes [lindex $trunk_levels $tile_level]
set tile_groups $::env(CTS_TOP_TILE_GROUPS)
set pins_by_x [lsort -integer -index 0 [lmap iterm $tile_pins {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm
}]]
set per_group [expr {[llength $pins_by_x] / $tile_groups}]
if {$per_group * $tile_groups != [llength $pins_by_x]} {
  error "[llength $pins_by_x] tile clock pins do not fall in $tile_groups equal groups"
}
set groups {}
set feeds {}
for {set group 0} {$group < $tile_groups} {incr group} {
  set members [lrange $pins_by_x [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / $per_group}]
  set node [expr {int(floor(($x - $band_x0) * [llength $tile_nodes] / double($band_length)))}]
  set node [expr {max(0, min([llength $tile_nodes] - 1, $node))}]
  lappend groups [lmap member $members {lindex $member 1}]
  lappend feeds $x $band_y [lindex $tile_nodes $node]
}
set steps [sibling_steps $feeds]
set index 0
foreach pins $groups {x y parent} $feeds {
  set group_net [clock_buffer clkbuf_tiles_group$index $x $y $parent $steps]
  foreach iterm $pins {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set name clkbuf_tile_[[$iterm getInst] getName]
    if {[dict exists $tile_gates $iterm]} {
      set gate [dict get $tile_gates $iterm]
      [$gate findITerm CLK] connect [clock_repeaters $name $px $py $group_net]
      $gate setLocation [expr {round($px)}] [expr {round($py)}]
      $gate setPlacementStatus PLACED
    } else {
      $iterm connect [clock_buffer $name $px $py $group_net]
    }
  }
  incr index
}

# The trunk's nets are routed at twice the spacing on M4 to M7
# (CTS_TOP_TRUNK_NDR). Twice the width broke the layers' width tables
# (0.048 um is not a legal width on M4 and M5: Rect Only markers in run
# 23c's detailed route). The short nets from the pin buffers into the
# macros' clock pins keep the default rule.
if {$::env(CTS_TOP_TRUNK_NDR) ne ""} {
  create_ndr -name trunk_ndr -spacing $::env(CTS_TOP_TRUNK_NDR)
  set rule [$block findNonDefaultRule trunk_ndr]
  set ruled 0
  foreach name $::trunk_nets {
    set net [$block findNet $name]
    set into_macros 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set into_macros 0
      }
    }
    if {!$into_macros} {
      $net setNonDefaultRule $rule
      incr ruled
    }
  }
  puts "Trunk rule on $ruled clock nets"
}
global_connect
detailed_placement

# --------------------------------------------------------------------------
# Constraints on the built tree
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock nets whose wires are still slow on the placement estimate are
# split.
# The trunk's own spans are left alone: the estimate takes every clock
# wire as M5 at its least width, while the trunk runs under its wider rule.
if {[split_slow_clock_nets $::env(CTS_TOP_SPLIT_DELAY) $::env(CTS_TOP_SPLIT_SPAN) \
    $::env(CTS_ROOT_BUFFER) clkbuf_split $::trunk_nets]} {
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Leaf drivers
# --------------------------------------------------------------------------

if {[split_slow_gates $::env(CTS_GATE_SLEW)]} {
  estimate_parasitics -placement
}
pad_early_drivers $::env(CTS_PAD_BUFFER) $::env(CTS_PAD_MARGIN) \
  $::env(CTS_PAD_ROUNDS) $::env(CTS_PAD_REFERENCE)
estimate_parasitics -placement
pad_macro_clocks $::env(CTS_PAD_BUFFER) $::env(CTS_PAD_MARGIN) \
  [lmap iterm $sram_pins {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
global_connect

detailed_placement
estimate_parasitics -placement

set file $level_build/reports/cts_clock.txt
report_clock_latency -digits 1 > $file
report_clock_skew -setup -digits 1 >> $file
report_clock_skew -hold -digits 1 >> $file
puts "Tree before repair:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# As in the tile: design repair with scan_en free, hold by mode, the
# kit's delay cells freed for hold.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100

unset_dont_use $::env(HOLD_CELLS)
repair_hold_by_mode
global_connect

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency -digits 1 >> $file
report_clock_skew -setup -digits 1 >> $file
report_stage cts
puts "Hold at SS and FF:"
report_worst_slack -min -digits 1

write_stage 4_cts
