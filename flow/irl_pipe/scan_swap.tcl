# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavor. SDFH has QN only, like the flop it
# replaces, so function and polarity stay. SI is left open until the chains are stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[string match DFFHQNx* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  regexp {^DFFHQNx([0-9]+)_(.*)$} [[$inst getMaster] getName] -> drive suffix
  set scan_master [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set other_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr other_flops
  }
}
puts "scan swap: $swapped flops swapped, $other_flops flops or latches left without scan"
if {$other_flops > 0} {
  error "scan swap: $other_flops registers have no scan twin"
}
global_connect
