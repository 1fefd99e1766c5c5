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
  if {[regexp {(^|[./])(u_)?sync[^./]*[./]stage_1} [$inst getName]]} {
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

# Flops of one clock are ordered along a serpentine of horizontal bands,
# then cut into equal runs, so each chain stays in one region of the
# block. SCAN_CHAINS lists {clock first_bit last_bit}.
proc stitch_chains {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {int(5.4 * $dbu)}]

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
    set ordered {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $row $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {lindex $item 2}]

    set count [expr {$last - $first + 1}]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set start [expr {$chain * $total / $count}]
      set end   [expr {($chain + 1) * $total / $count - 1}]
      set members [lrange $ordered $start $end]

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
