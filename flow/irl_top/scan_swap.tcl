# SCAN FLOP SWAP
# Every DFFHQN of the core and ring halves becomes the SDFH of the same drive and flavor, which has QN
# only, like the flop it replaces. The TAP and the first stage of every synchroniser keep their plain
# flops, and the asynchronous-reset flops have no scan twin. SI is left open until the chains are
# stitched by placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc unscanned {name} {
  expr {[string match u_tap.* $name] || [regexp {u_sync_[a-z_]+\.meta} $name]}
}

set plain_flops {}
set kept 0
foreach inst [$block getInsts] {
  if {![string match DFFHQNx* [[$inst getMaster] getName]]} continue
  if {[unscanned [$inst getName]]} {
    incr kept
  } else {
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
puts "scan swap: $swapped flops swapped, $kept TAP and synchroniser first stages kept plain"
