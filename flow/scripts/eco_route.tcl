# ==========================================================================
# eco_route.tcl  Detailed route of an ECO on a routed block
# ==========================================================================

# On a routed block, detailed_route can stop with DRT-1231 (a pin without
# an access point) when it rips up a routed net whose pins were given no
# access point: run 25's ECO stopped so on a register's SE pin three
# minutes into its first round. Routing again in the same session after
# destroying that instance's wires got past it (and a second pin), but
# from the half-finished round's state: the route then stayed near 9,000
# markers for five rounds and was stopped. The stage therefore stops and
# names the instance; listed in ECO_CLEAR_INSTS, its nets are rerouted
# with the ECO's own (eco.tcl) in a clean run of the stage.
proc eco_detailed_route {report} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $report \
      -droute_end_iter $::env(DROUTE_END_ITERATION) \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    return
  }
  if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    puts "DRT-1231 on $pin: add {$name} to ECO_CLEAR_INSTS and run the stage again"
  }
  error $message
}
