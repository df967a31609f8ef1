# SCAN CHAINS BY PLACEMENT
# The scan flops are cut into horizontal bands of equal count, one chain each, counted from the
# south. A chain runs east through the upper half of its band and back west through the lower
# half, so that it starts and ends at the west edge beside its scan pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set scan_flops [lsort -integer -index 2 $scan_flops]
set flop_count [llength $scan_flops]

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The synthesized scan outputs are tied low, through a port buffer or not. Cut the tie off.
proc free_scan_output {name} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      $iterm disconnect
    } elseif {[string match BUF* $master]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    } else {
      error "scan stitch: $name is driven by $master"
    }
  }
  return $net
}

set chain_file [open $stage_dir/scan_chains.txt w]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $scan_flops $first $last]
  set half [expr {[llength $band] / 2}]
  set lower [lsort -integer -decreasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 1 [lrange $band $half end]]
  set order [concat $upper $lower]

  set previous [port_net "scan_in\[$chain\]"]
  puts $chain_file "chain $chain scan_in\[$chain\] [llength $order] flops"
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
    puts $chain_file "  [$flop getName]"
  }

  # Lockup latch, open while the clock is low, so that the next chain segment at the top can take
  # its data on a later edge of the same clock.
  set last_flop [lindex $order end 0]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_$chain"]
  [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  $latch setLocation {*}[$last_flop getLocation]
  $latch setPlacementStatus PLACED

  # The scan output is gated by the scan enable. In functional mode it then reads 0, as in the RTL,
  # and not the state of the chain's last flop, which may hold unreset memory data.
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$latch findITerm Q] connect $latch_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $latch_net
  [$gate findITerm B] connect [port_net scan_en]
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_y"]
  [$gate findITerm Y] connect $gate_net
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED

  # The port buffer of the scan output, which the port buffering of placement does not add here.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gate_net
  [$buffer findITerm Y] connect [free_scan_output "scan_out\[$chain\]"]
  $buffer setLocation {*}[$last_flop getLocation]
  $buffer setPlacementStatus PLACED
  puts $chain_file "  [$latch getName]"
  puts $chain_file "  scan_out\[$chain\]"
  lappend lengths [llength $order]
}
close $chain_file
global_connect

set mean [expr {double($flop_count) / $scan_chains}]
set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "scan stitch: %d flops in %d chains of %s, at most %.2f%% from the mean" $flop_count $scan_chains \
  [lsort -unique $lengths] $spread]
if {$spread > 5.0} {
  error "scan stitch: chains differ from their mean by more than 5%"
}
