# SCAN FLOP SWAP
# Every DFFHQN of the core and ring halves becomes the SDFH of the same drive and flavor, which has QN
# only, like the flop it replaces. The TAP and the first stage of every synchroniser keep their plain
# flops, and the asynchronous-reset flops have no scan twin. SI is left open until the chains are
# stitched by placement.
set block [ord::get_db_block]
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

set swapped [swap_scan_flops $block $plain_flops $scan_enable]
puts "scan swap: $swapped flops swapped, $kept TAP and synchroniser first stages kept plain"
