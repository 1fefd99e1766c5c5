# ==========================================================================
# cts_top.tcl  Top clock tree, SRAM clock pins and timing repair
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl
source $::env(FLOW_ROOT)/scripts/clone_gates.tcl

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

if {[clone_clock_gates ICG* $::env(CTS_GATE_MAX_SINKS)]} {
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
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} continue
    if {[$master getName] eq $::env(TILE_DESIGN)} {
      lappend tile_pins $iterm
    } else {
      lappend sram_pins $iterm
    }
    $iterm disconnect
  }
}
puts "Clock pins taken off the tree: [llength $sram_pins] SRAM, [llength $tile_pins] tile"

# --------------------------------------------------------------------------
# Trunk and taps
# --------------------------------------------------------------------------

# The tree builder put the clock gates on a macro tree of their own, and
# the gated flops at the band's east end were clocked up to 420 ps after
# the ungated flops at its west end. The trunk is therefore built here: a
# buffer where the clock enters the band, one halfway, one at the band's
# centre, and a balanced binary split to CTS_TOP_TAPS taps spread evenly
# along the band. Each tap serves the sinks within its share of the band,
# and the tree builder then builds only the local trees below the taps
# and below the clock gates. The tiles hang on the trunk's column level.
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

# Where each clock net built here is driven from, in database units.
set ::driver_at [dict create]

proc single_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  dict set ::driver_at [$net getName] [list $x $y]
  return $net
}

# A clock buffer at (x, y) fed from input_net. Where the feed is longer
# than CTS_TOP_TRUNK_SPAN, repeaters stand at equal steps along the way
# (across first, then up or down): routed, a 270 um trunk span had taken
# 123 ps in its wire alone (run 16). Siblings of the trunk lie at equal
# distances from their parent, so every path gets the same repeaters.
proc clock_buffer {name x y input_net} {
  set span [expr {$::env(CTS_TOP_TRUNK_SPAN) * $::dbu}]
  lassign [dict get $::driver_at [$input_net getName]] x0 y0
  set length [expr {abs($x - $x0) + abs($y - $y0)}]
  set steps [expr {int(ceil($length / double($span)))}]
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
  return [single_buffer $name $x $y $net]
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

# Trunk: level 0 is the band's entry, and level k has 2^(k-1) nodes
# at the centres of equal shares of the band.
set taps $::env(CTS_TOP_TAPS)
set levels [expr {round(log($taps) / log(2))}]
if {(1 << $levels) != $taps} {
  error "CTS_TOP_TAPS must be a power of two, not $taps"
}
# The corner pin lies below the tile row, where there are no rows, so the
# entry buffer stands on the band's lowest row, as near to the pin as
# placement allows.
set entry [single_buffer clkbuf_trunk_entry $band_x0 [lindex $rows_y 0] $clk_net]
set half  [clock_buffer clkbuf_trunk_half [expr {$band_x0 + $band_length / 4}] $band_y $entry]
set nodes [list [clock_buffer clkbuf_trunk_l1_0 [expr {$band_x0 + $band_length / 2}] $band_y $half]]
set trunk_levels [list $nodes]
for {set level 2} {$level <= $levels + 1} {incr level} {
  set count [expr {1 << ($level - 1)}]
  set next {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$band_x0 + ($i + 0.5) * $band_length / $count}]
    lappend next [clock_buffer clkbuf_trunk_l${level}_$i $x $band_y [lindex $nodes [expr {$i / 2}]]]
  }
  set nodes $next
  lappend trunk_levels $nodes
}
set tap_nets $nodes
puts "Clock trunk: [llength $trunk_levels] levels below the entry, [llength $tap_nets] taps"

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

# Below the taps, the clock gates and the configuration clock's port.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL"} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets cfg_clk
clock_tree_synthesis \
  -clk_nets [join $tree_nets " "] \
  -no_insertion_delay \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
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

# Each tile column's pins hang on one buffer, driven by the trunk node
# of level CTS_TOP_TILE_LEVEL nearest to the column. The tile's own tree
# is about 180 ps deep, so the tiles leave the trunk above the taps.
set tile_level $::env(CTS_TOP_TILE_LEVEL)
set tile_nodes [lindex $trunk_levels [expr {$tile_level - 1}]]
set columns [dict create]
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns [expr {round($x / double(20 * $dbu))}] $iterm
}
if {[dict size $columns] != 4} {
  error "tile clock pins fall in [dict size $columns] columns, expected 4"
}
set index 0
foreach key [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $key]
  set sum 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$sum / [llength $pins]}]
  set node [expr {int(floor(($x - $band_x0) * [llength $tile_nodes] / double($band_length)))}]
  set node [expr {max(0, min([llength $tile_nodes] - 1, $node))}]
  set column_net [clock_buffer clkbuf_tiles_column$index $x $band_y [lindex $tile_nodes $node]]
  # Each tile pin has a buffer beside it, as the column buffer stands in
  # the band's middle, about 50 um from either row's pins.
  foreach iterm $pins {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm connect [clock_buffer clkbuf_tile_[[$iterm getInst] getName] $px $py $column_net]
  }
  incr index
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
# split (clock_split.tcl).
source $::env(FLOW_ROOT)/scripts/clock_split.tcl
if {[split_slow_clock_nets $::env(CTS_TOP_SPLIT_DELAY) $::env(CTS_TOP_TRUNK_SPAN) \
    $::env(CTS_ROOT_BUFFER) clkbuf_split]} {
  estimate_parasitics -placement
}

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
