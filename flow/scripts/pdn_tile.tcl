# ==========================================================================
# pdn_tile.tcl  Tile power grid
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 3_scan

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

# M1 and M2 rails under the rows, vertical M5 straps, and an M4 and M5 ring
# in the core margin. M4 straps across the rows would block the M2 to M5
# vias of every rail within half a micron (PDN-0179), so M4 carries only
# the ring's horizontal sides. The M5 straps are the tile's supply pins,
# where the top's stacked vias land.
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_ring   -grid tile -layers {M4 M5} -widths {0.12 0.12} -spacings {0.072 0.072} -core_offsets {0.084 0.084}
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_core_ring

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}

pdngen

write_stage 3_pdn
