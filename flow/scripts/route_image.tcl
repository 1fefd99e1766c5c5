# ==========================================================================
# route_image.tcl  Picture of the routed level
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_stage 6_final

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set width [expr {min(7200, round(12 * ([lindex $area 2] - [lindex $area 0])))}]
save_image -area $area -width $width $level_build/${design}_route.png
