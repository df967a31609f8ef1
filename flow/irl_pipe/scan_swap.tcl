# SCAN FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and flavor. SDFH has QN only, like the flop it
# replaces, so function and polarity stay. SI is left open until the chains are stitched by placement.
set block [ord::get_db_block]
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

set swapped [swap_scan_flops $block $plain_flops $scan_enable]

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
