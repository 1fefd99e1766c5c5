# ==========================================================================
# droute.tcl  Detailed routing
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 5_groute

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $level_build/reports/droute_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) \
  -drc_report_iter_step 10 \
  -verbose 1

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

check_antennas -report_file $level_build/reports/droute_antennas.txt

set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "Unrouted nets: $unrouted"
if {$unrouted} {
  error "$unrouted nets have no wires"
}

write_stage 5_route
