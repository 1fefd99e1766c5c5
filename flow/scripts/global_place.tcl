# ==========================================================================
# global_place.tcl  Global placement, scan chains and pins
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl
source $::env(FLOW_ROOT)/scripts/scan_stitch.tcl

read_libraries
read_stage 3_pdn
read_constraints

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Placement and scan chains
# --------------------------------------------------------------------------

# Chains are stitched by location on a first placement without pins. The
# pins then follow the cells and chain ends, and the cells follow the pins.
global_placement -skip_io -density $::env(PLACE_DENSITY)

set chains [stitch_chains]
set channel [open $level_build/reports/scan_chains.txt w]
puts $channel [join $chains \n]
close $channel
puts [join $chains \n]

place_level_pins
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Timing-driven placement buffers nets, and new cells need their supplies.
global_connect

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

set failures {}

foreach line [split $::sdc_messages \n] {
  if {[string match {*WARNING STA*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraint: $line"
  }
}

check_setup -verbose > $level_build/reports/check_setup.txt
set channel [open $level_build/reports/check_setup.txt]
set setup_report [string trim [read $channel]]
close $channel
if {$setup_report ne ""} {
  puts $setup_report
  lappend failures "check_setup: [llength [split $setup_report \n]] lines"
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "$open_supplies unconnected supply pins"
}
# Cells are not on rows yet, so the grid is checked alone here and with
# its cells after detailed placement.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# A macro must be fixed, inside the core, on the manufacturing grid, in an
# orientation from MACRO_ORIENTATIONS, and clear of every other macro.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend failures "macro $name is placed [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}
puts "Macros checked: [llength $macros]"

if {[llength $failures]} {
  puts [join $failures \n]
  error "[llength $failures] global placement checks failed"
}

estimate_parasitics -placement
report_stage gplace

write_stage 3_gplace
