# ==========================================================================
# eco_close_top.tcl  Top closing ECO with tile-driven nets in its slew split
# ==========================================================================

# The closing ECO splits a slow net whose driver is at its largest size
# with a buffer of the driver's kind. A tile output has no kind, and
# eco_close.tcl asked insert_buffer for mpt_tile itself (RSZ-0211, run
# 33). eco_close.tcl is also an input of the tile's closing ECO, whose
# stamp the top's floorplan follows, so the fix is made here for the top
# alone: a master outside the kit becomes a BUFx4f of the fastest
# threshold, since such nets run from a tile to the band's logic.
set block_buffer BUFx4f_ASAP7_75t_SL
rename insert_buffer insert_buffer_of_kit
proc insert_buffer {args} {
  set index [lsearch -exact $args -buffer_cell]
  if {$index >= 0} {
    set cell [lindex $args [expr {$index + 1}]]
    if {![string match *_ASAP7_75t_* $cell]} {
      lset args [expr {$index + 1}] $::block_buffer
    }
  }
  insert_buffer_of_kit {*}$args
}

source $::env(FLOW_ROOT)/scripts/eco_close.tcl
