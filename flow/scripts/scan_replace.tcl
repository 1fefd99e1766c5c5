# ==========================================================================
# scan_replace.tcl  Swap every flop for its scan twin
# ==========================================================================

source $::env(FLOW_ROOT)/scripts/common.tcl

read_libraries
read_stage 2_floorplan

set block     [ord::get_db_block]
set db        [ord::get_db]
set scan_net  [[$block findBTerm scan_en] getNet]

# scan_replace crashes on this kit, so the swap is done here in odb. Each
# DFFHQNxN becomes SDFHxN of the same threshold voltage. SDFH has QN only,
# like DFFHQN, so the function is unchanged and the chains invert at every
# stage. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} continue
  set scan_master [$db findMaster SDFH${drive}_$suffix]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_net
  incr swapped
}

# Flops of any other kind would stay out of the chains.
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "Not scannable: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "Scan flops: $swapped swapped, $plain left without scan"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

write_stage 3_scan
