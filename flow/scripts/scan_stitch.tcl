# ==========================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==========================================================================

# The port whose clock reaches a pin, through clock gates, buffers and
# inverters; empty where the trace ends elsewhere.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The flop that drives a pin, through buffers and inverters.
proc driving_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A synchronizer's first stage takes its D from a flop of another clock,
# or sits in an mpt_sync module as stage_1. A chain must not end there.
proc first_sync_stage {inst clock} {
  if {[regexp {sync[^./]*[./]stage_1} [$inst getName]]} {
    return 1
  }
  set source [driving_flop [$inst findITerm D]]
  if {$source eq ""} {
    return 0
  }
  return [expr {[clock_source [$source findITerm CLK]] ne $clock}]
}

proc connect_port {bterm iterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  $iterm connect $net
}

# An output port that the RTL tied low is moved to the last flop's QN, and
# a tie cell left without loads is removed.
proc drive_port {bterm iterm} {
  set block [ord::get_db_block]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach other [$old getITerms] {
        set inst [$other getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $iterm connect $net
  }
  $bterm connect $net
}

# The edge of the die that holds a port.
proc port_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    return left
  } elseif {[$box xMax] >= [$die xMax]} {
    return right
  } elseif {[$box yMin] <= [$die yMin]} {
    return bottom
  }
  return top
}

# Flops of one clock are cut into strips that run away from the scan
# ports' edge, one strip a chain. Each chain runs out along the near half
# of its strip and back along the far half, so that both of its ends lie
# at the ports. SCAN_CHAINS lists {clock first_bit last_bit}.
proc stitch_chains {} {
  set block [ord::get_db_block]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }
  foreach clock [dict keys $flops] {
    if {$clock ni [lmap {name first last} $::env(SCAN_CHAINS) {set name}]} {
      error "[llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chains"
    }
  }

  set report {}
  foreach {clock first last} $::env(SCAN_CHAINS) {
    if {![dict exists $flops $clock]} {
      error "no scan flops on clock $clock"
    }
    set edge [port_edge [$block findBTerm "scan_in\[$first\]"]]
    set across [expr {$edge in {left right} ? 1 : 0}]
    set outward [expr {$edge in {left bottom} ? 1 : -1}]
    set located {}
    foreach inst [dict get $flops $clock] {
      set location [$inst getLocation]
      lappend located [list [lindex $location $across] [expr {$outward * [lindex $location [expr {1 - $across}]]}] $inst]
    }
    set located [lsort -integer -index 0 $located]

    set count [expr {$last - $first + 1}]
    set total [llength $located]
    for {set chain 0} {$chain < $count} {incr chain} {
      set strip [lrange $located [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $strip] / 2}]
      set out  [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
      set members [lmap item [concat $out $back] {lindex $item 2}]

      set guard [llength $members]
      while {$guard > 1 && [first_sync_stage [lindex $members end] $clock]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        incr guard -1
      }

      set bit [expr {$first + $chain}]
      connect_port [$block findBTerm "scan_in\[$bit\]"] [[lindex $members 0] findITerm SI]
      for {set index 1} {$index < [llength $members]} {incr index} {
        set previous [[lindex $members [expr {$index - 1}]] findITerm QN]
        if {[$previous getNet] eq "NULL"} {
          set net [odb::dbNet_create $block "scan_link_${bit}_$index"]
          $previous connect $net
        }
        [[lindex $members $index] findITerm SI] connect [$previous getNet]
      }
      drive_port [$block findBTerm "scan_out\[$bit\]"] [[lindex $members end] findITerm QN]
      lappend report [format "chain %2d  %-8s %5d flops" $bit $clock [llength $members]]
      if {[llength $members] > $::env(SCAN_CHAIN_MAX)} {
        error "chain $bit has [llength $members] flops, over $::env(SCAN_CHAIN_MAX)"
      }
    }
  }
  return $report
}
