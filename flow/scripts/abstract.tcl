# ==========================================================================
# abstract.tcl  Tile abstract and timing view for one corner
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

# VIEW_STAGE names the database: 3_place before the tile has a clock
# tree, 4_cts before it is routed (placement estimates, propagated clock).
set stage 3_place
if {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne ""} {
  set stage $::env(VIEW_STAGE)
}
set tree   [expr {$stage ne "3_place"}]
set routed [expr {$stage ni {3_place 4_cts}}]

# Without VIEW_CORNER the session writes the LEF. With it, the Liberty view
# of that corner alone, since with several corners loaded every view takes
# the slow clock-to-output.
if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) eq ""} {
  read_stage $stage
  write_abstract_lef -bloat_occupied_layers $level_build/$design.lef
  exit
}

set corner $::env(VIEW_CORNER)
read_libraries $corner
read_stage $stage

# A routed view reads the stage's SPEF, extracted here when the stage has
# none yet. extract_parasitics alone leaves the timer without wires: the
# views of runs up to 31 had 45,155 of the tile's drivers unannotated, and
# read upd_sum[156]'s clock to output as 322.1 ps against 519.3 ps flat
# at SS.
if {$routed} {
  set spef $level_build/$stage.spef
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $level_build/${stage}_view_$corner.spef
    write_spef $spef
  }
  read_spef $spef
  report_parasitic_annotation
}

# write_timing_model counts a port's driving cell into every arc, so the
# SDC's drivers are dropped here. Its loads go as well: a load set after
# the SPEF stays in the port's reduced parasitics and was counted again on
# top of the table (+15 ps on a clock to output). scan_en is left free, so
# that one view serves both modes.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
rename set_load set_load_in_sdc
proc set_load {args} {}
set ::clock_tree_built $tree
read_constraints
unset_case_analysis [get_ports scan_en]

if {$tree} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner -cell_name $design $level_build/${design}_$corner.lib
