# ==========================================================================
# scan_shift.tcl  Netlist and chain map for the scan shift test
# ==========================================================================

source $::env(SCAN_FLOW_SCRIPTS)/scan_stitch.tcl

set out   $::env(SCAN_OUT)
set fault $::env(SCAN_FAULT)

read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

# Scan inputs and outputs reached from a net through buffers and inverters,
# each as {kind object inversions}. A macro's scan input counts as one stage.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in(\[[0-9]+\])$} $pin -> index]} {
      lappend found [list block [list $inst $index] $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next $inversions]
      }
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

proc clock_pin {inst} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm clk]
  }
  return [$inst findITerm CLK]
}

# Each chain is followed from its scan_in port to the scan_out port of the
# same bit, and stops at an open pin, a fork or a loop.
set chains {}
set pins {}
set errors 0
set bits [lsort -integer [lmap bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} continue
  set bit
}]]
foreach bit $bits {
  set members {}
  set inversions 0
  set seen {}
  set problem ""
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while {1} {
    if {$net eq "NULL"} {
      set problem "open pin"
      break
    }
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind object stage_inversions
    incr inversions $stage_inversions
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$bit\]"} {
        set problem "ends at [$object getName]"
      }
      break
    }
    if {$kind eq "block"} {
      lassign $object inst index
      lappend members $inst
      dict set pins [list $bit $inst] "[$inst getName]/scan_in$index"
      set net [[$inst findITerm scan_out$index] getNet]
      continue
    }
    if {[dict exists $seen [$object getName]]} {
      set problem "loop at [$object getName]"
      break
    }
    dict set seen [$object getName] 1
    lappend members $object
    incr inversions
    set net [[$object findITerm QN] getNet]
  }

  # Every stage on the clock of the first
  if {$problem eq ""} {
    set clock [clock_source [clock_pin [lindex $members 0]]]
    foreach member $members {
      set member_clock [clock_source [clock_pin $member]]
      if {$member_clock ne $clock} {
        set problem "[$member getName] on clock '$member_clock', not '$clock'"
        break
      }
    }
  }

  if {$problem ne ""} {
    puts "Chain $bit broken after [llength $members] stages: $problem"
    incr errors
    continue
  }
  dict set chains $bit [list $members [expr {$inversions % 2}] $clock]
}

# --------------------------------------------------------------------------
# Fault
# --------------------------------------------------------------------------

# The middle flop of the chain takes its scan input from a tie cell.
if {$fault ne ""} {
  if {![dict exists $chains $fault]} {
    error "no chain $fault to break"
  }
  set members  [lindex [dict get $chains $fault] 0]
  set position [expr {[llength $members] / 2}]
  set victim   [lindex $members $position]
  set tie      [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] scan_fault_tie]
  set tie_net  [odb::dbNet_create $block scan_fault_low]
  [$tie findITerm L] connect $tie_net
  [$victim findITerm SI] disconnect
  [$victim findITerm SI] connect $tie_net
  puts "Fault: SI of [$victim getName], flop [expr {$position + 1}] of chain $fault, tied low"
}

# --------------------------------------------------------------------------
# Netlist and macro stubs
# --------------------------------------------------------------------------

# Cells without signal pins (taps) have no model.
set physical {}
set macros {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master isBlock]} {
    lappend macros $master
    continue
  }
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
write_verilog -remove_cells $physical $out/netlist.v

# Macro outputs float to X. A block with scan ports stands in for its
# chains with one flop each, so that the wiring through it is shifted.
set channel [open $out/macros.v w]
puts $channel "`timescale 1ns/10ps\n"
foreach master $macros {
  set widths {}
  set directions {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $index > [dict get $widths $name]} {
      dict set widths $name $index
    }
  }
  puts $channel "module [$master getName] ([join [dict keys $widths] {, }]);"
  dict for {name msb} $widths {
    set range [expr {$msb < 0 ? "" : "\[$msb:0\] "}]
    set kind [dict get $directions $name]
    if {$name eq "scan_out"} {
      set kind "output reg"
    }
    puts $channel [format "  %-11s %s%s;" $kind $range $name]
  }
  if {[dict exists $widths scan_in] && [dict exists $widths scan_out] && [dict exists $widths clk]} {
    puts $channel "  always @(posedge clk) scan_out <= #0.05 scan_in;"
  }
  puts $channel "endmodule\n"
}
close $channel

# --------------------------------------------------------------------------
# Chain map
# --------------------------------------------------------------------------

set channel [open $out/chains.txt w]
puts $channel [format "%-6s %-8s %6s %7s %10s  %s" chain clock flops macros inversion "first / last stage"]
dict for {bit chain} $chains {
  lassign $chain members inversion clock
  set macros [llength [lsearch -all [lmap member $members {[$member getMaster] isBlock}] 1]]
  set ends [lmap member [list [lindex $members 0] [lindex $members end]] {
    expr {[dict exists $pins [list $bit $member]] ? [dict get $pins [list $bit $member]] : [$member getName]}
  }]
  puts $channel [format "%-6d %-8s %6d %7d %10d  %s / %s" $bit $clock [expr {[llength $members] - $macros}] \
    $macros $inversion {*}$ends]
}
close $channel

# --------------------------------------------------------------------------
# Testbench binding
# --------------------------------------------------------------------------

set channel [open $out/chains.vh w]
set longest 0
dict for {bit chain} $chains {
  set longest [expr {max($longest, [llength [lindex $chain 0]])}]
}
puts $channel "localparam integer SCAN_WIDTH  = [expr {[lindex $bits end] + 1}];"
puts $channel "localparam integer CHAIN_COUNT = [dict size $chains];"
puts $channel "localparam integer MAX_LENGTH  = $longest;\n"
puts $channel "initial begin"
set index 0
dict for {bit chain} $chains {
  lassign $chain members inversion clock
  puts $channel [format "  chain_bit\[%d\] = %d; chain_length\[%d\] = %d; chain_inversion\[%d\] = %d; chain_on_cfg_clk\[%d\] = %d;" \
    $index $bit $index [llength $members] $index $inversion $index [expr {$clock eq "cfg_clk"}]]
  incr index
}
puts $channel "end"
close $channel

# Inputs other than clocks and scan are held low, resets inactive.
set connections {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  regexp {^(.*)\[[0-9]+\]$} $name -> name
  if {[$bterm getIoType] eq "OUTPUT"} {
    dict set connections $name [expr {$name eq "scan_out" ? "scan_out" : ""}]
    continue
  }
  switch -- $name {
    clk       -
    cfg_clk   -
    scan_in   {dict set connections $name $name}
    scan_en   -
    rst_n     -
    cfg_rst_n {dict set connections $name "1'b1"}
    default   {dict set connections $name "'0"}
  }
}
set channel [open $out/dut.vh w]
puts $channel "[$block getName] dut ("
puts $channel [join [lmap name [lsort [dict keys $connections]] {
  format "  .%s(%s)" $name [dict get $connections $name]
}] ",\n"]
puts $channel ");"
close $channel

puts "Chains: [dict size $chains] traced, $errors broken"
if {$errors > 0} {
  exit 1
}
