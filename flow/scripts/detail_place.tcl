# ==========================================================================
# detail_place.tcl  Port buffers, design repair and legal placement
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 3_gplace
read_constraints

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------

# buffer_ports passes over scan_en, which case analysis holds, so its
# buffer is inserted by name.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_CELL)
set scan_en_net [[$block findBTerm scan_en] getNet]
lassign [[$block findBTerm scan_en] getFirstPinLocation] found x y
insert_buffer -net [$scan_en_net getName] -buffer_cell $::env(PORT_BUFFER_CELL) \
  -buffer_name input_scan_en -net_name scan_en_buffered \
  -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
global_connect

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

# --------------------------------------------------------------------------
# Legal placement
# --------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_stage place

write_stage 3_place
