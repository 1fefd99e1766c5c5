# ==========================================================================
# image.tcl  Picture of the placed level
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_stage $stage

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
# Twelve pixels a micron, so that standard cells are drawn.
set width [expr {min(7200, round(12 * ([lindex $area 2] - [lindex $area 0])))}]
save_image -area $area -width $width $level_build/${design}_[string range $stage 2 end].png
