# ==========================================================================
# floorplan_tile.tcl  Tile outline, tracks, taps and pins
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_lefs
read_verilog $level_build/1_synth.v
link_design $design
set_dont_use [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7*]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# Each flop grows by the width of its scan twin (DFFHQNx1 1.08 um, SDFHx1
# 1.35 um, one row high), then the tree and repair add TILE_GROWTH_PCT.
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set row_height 0.270
set site_width 0.054
set scan_area  [expr {$flops * 0.270 * $row_height}]
set core_area  [expr {($cell_area + $scan_area) * (1 + $::env(TILE_GROWTH_PCT) / 100.0) / ($::env(TILE_UTILIZATION) / 100.0)}]

set margin $::env(CORE_MARGIN)
if {$::env(TILE_DIE_SIZE) ne ""} {
  lassign $::env(TILE_DIE_SIZE) die_width die_height
} else {
  set core_height [expr {ceil(sqrt($core_area / $::env(TILE_ASPECT)) / $row_height) * $row_height}]
  set core_width  [expr {ceil($core_height * $::env(TILE_ASPECT) / 0.432) * 0.432}]
  set die_width   [expr {$core_width + 2 * $margin}]
  set die_height  [expr {$core_height + 2 * $margin}]
}
puts [format "Tile: %d cells, %.1f um2, %d flops, core %.1f um2, die %.3f x %.3f um" \
  [llength [$block getInsts]] $cell_area $flops $core_area $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(MAKE_TRACKS)

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master  $::env(TAP_CELL_NAME)

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

# The clock pin sits at the middle of the band edge, on M5.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
place_level_pins

write_stage 2_floorplan
