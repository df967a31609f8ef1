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

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Shift must clock every flop, so
# each gate's SE joins scan_en, as the gates of the RTL already do.
set gates 0
set retied 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set iterm [$inst findITerm SE]
  if {[$iterm getNet] ne $scan_enable} {
    set tie [$iterm getNet]
    $iterm disconnect
    $iterm connect $scan_enable
    incr retied
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
puts "scan swap: $gates clock gates, $retied test enables moved to scan_en"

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
