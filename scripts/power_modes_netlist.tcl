# ==========================================================================
# power_modes_netlist.tcl  Netlist of a placed or routed database
# ==========================================================================

read_db $::env(POWER_DATABASE)

# Cells without signal pins (taps, fill, decaps) have no Liberty view in
# the kit, so they stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
  if {[$master isBlock]} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
