# ==========================================================================
# power_modes.tcl  Standard-cell power of one load in sta
# ==========================================================================

set out   $::env(POWER_OUT)
set macro_cells {fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeregfile_128x64}
set seconds [open $out/sta_steps.txt w]
set step_start [clock seconds]

# --------------------------------------------------------------------------
# Design at the typical corner
# --------------------------------------------------------------------------

foreach file $::env(POWER_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design mpt_top
read_sdc $::env(POWER_SDC)

# Each tile instance takes the tile's own parasitics. Tiles are found by
# their cell, because tie cells of the top are named u_tile_N_M too.
if {$::env(POWER_TOP_SPEF) ne ""} {
  read_spef $::env(POWER_TOP_SPEF)
  set tiles [get_cells -filter "ref_name == mpt_tile" u_tile_*]
  if {[llength $tiles] != 8} {
    error "[llength $tiles] tile instances, not 8"
  }
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}

puts $seconds "design [expr {[clock seconds] - $step_start}]"
set step_start [clock seconds]

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt
puts $seconds "activity [expr {[clock seconds] - $step_start}]"
set step_start [clock seconds]

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

report_power -digits 6 > $out/power.txt

# SRAM instances alone, to hold against the report's macro group
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macro_total 0.0
set macro_count 0
foreach macro $macros {
  if {[get_property $macro ref_name] ni $macro_cells} {
    error "unexpected macro [get_full_name $macro] of [get_property $macro ref_name]"
  }
  set macro_total [expr {$macro_total + [lindex [sta::instance_power $macro [sta::cmd_scene]] 3]}]
  incr macro_count
}

set channel [open $out/figures.txt w]
puts $channel "macro_instances $macro_count"
puts $channel "macro_instance_power_w $macro_total"
set groups [sta::design_power [sta::cmd_scene]]
foreach group {total sequential combinational clock macro pad} first {0 4 8 12 16 20} {
  lassign [lrange $groups $first [expr {$first + 3}]] internal switching leakage total
  puts $channel [format "%-14s %.6e %.6e %.6e %.6e" $group $internal $switching $leakage $total]
}
close $channel
puts $seconds "power [expr {[clock seconds] - $step_start}]"
close $seconds

# Breakdowns for the power reports, on the same activity
if {[info exists ::env(POWER_REPORTS)] && $::env(POWER_REPORTS) ne ""} {
  source [file join [file dirname [info script]] power_reports.tcl]
}
