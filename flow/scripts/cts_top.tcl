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
# Clock tree
# --------------------------------------------------------------------------

# The builder puts the 400 clock gates on a tree of their own and, with
# insertion delays counted, delays the register tree by up to 330 ps to
# match it. Without them the worst setup after repair was -243 ps against
# -237 ps, but TNS fell from -92 ns to -12 ns.
clock_tree_synthesis \
  -no_insertion_delay \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -repair_clock_nets

# Each SRAM clock pin joins the nearest net that drives ungated flops
# directly, found by walking the tree from the clock port through
# buffers and inverters only.
set leaf_nets {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match {BUF*} $name] || [string match {INV*} $name] || [string match {CKINV*} $name]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $name]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaf_nets $net
  }
}
puts "Leaf nets of ungated flops: [llength $leaf_nets]"
if {![llength $leaf_nets]} {
  error "no leaf net of the register tree found for the SRAM clock pins"
}

foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e30
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set location [[$driver getInst] getLocation]
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  puts [format "  %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Tile tree, built by hand because a second run of the tree builder stops
# in its characterization (CTS-0065). One buffer where the clock enters
# the band drives a balanced tree over the four columns, and each column's
# buffer drives the pins of its north and south tile.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set rows_y [lsort -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
set band_y [expr {([lindex $rows_y 0] + [lindex $rows_y end]) / 2}]

proc clock_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set columns [dict create]
foreach iterm $tile_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns [expr {round($x / double(20 * $dbu))}] $iterm
}
if {[dict size $columns] != 4} {
  error "tile clock pins fall in [dict size $columns] columns, expected 4"
}
set column_x {}
foreach key [lsort -integer [dict keys $columns]] {
  set sum 0
  foreach iterm [dict get $columns $key] {
    set box [$iterm getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  lappend column_x [expr {$sum / [llength [dict get $columns $key]]}]
}
lassign $column_x x0 x1 x2 x3
set west_x  [expr {($x0 + $x1) / 2}]
set east_x  [expr {($x2 + $x3) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]

set entry_x [[$block getCoreArea] xMin]
set entry  [clock_buffer clkbuf_tiles_entry $entry_x $band_y [$block findNet clk]]
set trunk  [clock_buffer clkbuf_tiles_trunk [expr {($entry_x + $centre_x) / 2}] $band_y $entry]
set centre [clock_buffer clkbuf_tiles_centre $centre_x $band_y $trunk]
set west   [clock_buffer clkbuf_tiles_west $west_x $band_y $centre]
set east   [clock_buffer clkbuf_tiles_east $east_x $band_y $centre]
set index 0
foreach key [lsort -integer [dict keys $columns]] x $column_x {
  set column_net [clock_buffer clkbuf_tiles_column$index $x $band_y [expr {$index < 2 ? $west : $east}]]
  foreach iterm [dict get $columns $key] {
    $iterm connect $column_net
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
