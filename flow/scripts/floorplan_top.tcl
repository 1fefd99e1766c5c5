# ==========================================================================
# floorplan_top.tcl  Top outline, tiles, band macros, taps and pins
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_lefs
read_verilog $level_build/1_synth.v
link_design $design
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7*]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Positions snap to 0.432 um across, which keeps the tiles' M3 and M5 pins
# and the rows' sites on their tracks, and to 2.16 um up, which keeps rows
# and M4 tracks.
proc snap_x {value} {
  return [expr {round($value / 0.432) * 0.432}]
}

proc snap_y {value} {
  return [expr {round($value / 2.16) * 2.16}]
}

proc ceil_x {value} {
  return [expr {ceil($value / 0.432 - 1e-6) * 0.432}]
}

proc ceil_y {value} {
  return [expr {ceil($value / 2.16 - 1e-6) * 2.16}]
}

# --------------------------------------------------------------------------
# Objects
# --------------------------------------------------------------------------

set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(TILE_DESIGN)} {
    regexp {(\d+)$} [$inst getName] -> index
    dict set tiles $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend srams $master $inst
  }
}
if {[dict size $tiles] != 8} {
  error "found [dict size $tiles] tiles, expected 8"
}

# Macros of one kind in the order of the numbers in their instance paths,
# so that bank 3c+b of column c comes out in place 3c+b.
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    set numbers [lmap number [regexp -all -inline {\d+} [$inst getName]] {scan $number %d}]
    lappend keyed [list [join [lmap number $numbers {format %06d $number}] .] $inst]
  }
  return [lmap item [lsort -index 0 $keyed] {lindex $item 1}]
}

set banks   [by_index [dict get $srams fakeregfile_128x64]]
set tensors [by_index [dict get $srams fakeram_256x128]]
set columns [list \
  [concat [dict get $srams fakeram7_256x256] [lrange $banks 0 2]] \
  [concat [dict get $srams fakeram7_64x256]  [lrange $banks 3 5]] \
  [concat $tensors                           [lrange $banks 6 8]] \
  [lrange $banks 9 11]]
if {[llength $banks] != 12 || [llength $tensors] != 3} {
  error "found [llength $banks] banks and [llength $tensors] tensor SRAMs"
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

set tile_master [[dict get $tiles 0] getMaster]
set tile_width  [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]

set sram_height 0
dict for {master insts} $srams {
  set sram_height [expr {max($sram_height, [microns [[[lindex $insts 0] getMaster] getHeight]])}]
}

set margin  $::env(TOP_MARGIN)
set channel $::env(TOP_CHANNEL)
set pitch   [ceil_x [expr {$tile_width + $channel}]]
set band    [ceil_y [expr {$sram_height + 2 * $::env(TOP_BAND_GAP)}]]

set south_y    [snap_y $margin]
set band_low   [ceil_y [expr {$south_y + $tile_height}]]
set band_high  [expr {$band_low + $band}]
set north_y    $band_high
set die_width  [ceil_x [expr {$margin + 3 * $pitch + $tile_width + $margin}]]
set die_height [ceil_y [expr {$north_y + $tile_height + $margin}]]
puts [format "Top: tile %.3f x %.3f um, band %.2f um, die %.3f x %.3f um" \
  $tile_width $tile_height $band $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# --------------------------------------------------------------------------
# Tiles
# --------------------------------------------------------------------------

# North tiles R0 and south tiles MX, so that every tile's pin edge faces
# the band.
set column_centers {}
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set x [snap_x [expr {$margin + $column * $pitch}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  dict set column_centers $column [expr {$x + $tile_width / 2}]
}

# --------------------------------------------------------------------------
# Band macros
# --------------------------------------------------------------------------

# Within a column the macros alternate MY and R0 from west to east, so
# that each pair faces one shared channel of logic (pins on the west edge
# at R0). A trailing MY macro faces the logic east of it.
set center_y [expr {($band_low + $band_high) / 2}]
dict for {column insts} [dict create 0 [lindex $columns 0] 1 [lindex $columns 1] 2 [lindex $columns 2] 3 [lindex $columns 3]] {
  set width 0
  set layout {}
  foreach inst $insts {
    set orient [expr {[llength $layout] % 2 ? "R0" : "MY"}]
    set macro_width [microns [[$inst getMaster] getWidth]]
    lappend layout [list $inst $orient $width]
    set gap [expr {$orient eq "MY" ? $::env(TOP_PIN_CHANNEL) : $::env(TOP_BACK_GAP)}]
    set width [expr {ceil(($width + $macro_width + $gap) / 0.432) * 0.432}]
  }
  set start [snap_x [expr {[dict get $column_centers $column] - $width / 2}]]
  foreach item $layout {
    lassign $item inst orient offset
    set height [microns [[$inst getMaster] getHeight]]
    set y [snap_y [expr {$center_y - $height / 2}]]
    place_macro -macro_name [$inst getName] -location [list [expr {$start + $offset}] $y] -orientation $orient -exact
  }
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Standard cells live in the band only. Rows beside the tiles would leave
# slivers without taps in the channels, so they are removed. Rows within
# TOP_ROUTE_STRIP um of the band's edges are removed too, which leaves a
# strip for wires only between the tiles' pin edges and the band's logic.
set strip [expr {[info exists ::env(TOP_ROUTE_STRIP)] ? $::env(TOP_ROUTE_STRIP) : 0}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $band_low + $strip - 1e-6 || [microns [$box yMax]] > $band_high - $strip + 1e-6} {
    odb::dbRow_destroy $row
  }
}

# Every SRAM keeps MACRO_HALO clear for its pin escapes and supply
# connections.
# An instance halo holds the clearance on each side, not a position.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
dict for {master insts} $srams {
  foreach inst $insts {
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The clock enters at the southwest corner, below the south tile row.
place_pin -pin_name clk -layer $::env(CLOCK_PIN_LAYER) -location [list 0 [expr {$south_y / 2}]] -force_to_die_boundary
place_level_pins

# --------------------------------------------------------------------------
# Tie cells
# --------------------------------------------------------------------------

# Synthesis leaves one TIEHI and one TIELO cell for the whole top, whose
# nets then crossed the band (12.6 ns of slew in run 18). Each load gets a
# tie cell of its own, placed beside it.
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set lib_cell [lindex [get_lib_cells $cell] 0]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) \
    [get_name [get_property $lib_cell library]]/$cell/$port
}

write_stage 2_floorplan
