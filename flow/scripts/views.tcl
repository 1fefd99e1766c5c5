# ==========================================================================
# views.tcl  Hand-off timing view or SDC of one level
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

set stage $::env(VIEW_STAGE)

# The parasitics are the stage's own SPEF. extract_parasitics leaves the
# timer without them (45,155 of the tile's drivers unannotated), so a
# view timed after it in the same session has no wires.
proc read_stage_parasitics {corners} {
  foreach corner $corners {
    read_spef -corner $corner $::level_build/$::stage.spef
  }
  report_parasitic_annotation
}

# --------------------------------------------------------------------------
# SDC of one mode
# --------------------------------------------------------------------------

# The mode's constraints as read on the layout: port budgets refer to the
# register nearest the mean clock arrival, and every list is expanded.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  read_libraries
  read_stage $stage
  read_stage_parasitics $::env(CORNERS)
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 3 $level_build/$design.$::env(VIEW_MODE).sdc
  exit
}

# --------------------------------------------------------------------------
# Liberty view of one corner
# --------------------------------------------------------------------------

# One corner a session, since with several corners loaded every view
# takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_stage $stage
read_stage_parasitics $corner

# write_timing_model counts a port's driving cell into every arc, so the
# SDC's drivers are dropped. Its loads go as well: the timer keeps a
# port's reduced parasitics with the load they were timed at, and the
# clock-to-output arcs counted the SDC's 10 fF again on top of the table
# (+15 ps on cfg_ack at SS). scan_en is left free, so that one view serves
# both modes.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
rename set_load set_load_in_sdc
proc set_load {args} {}
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design $level_build/${design}_$corner.lib
