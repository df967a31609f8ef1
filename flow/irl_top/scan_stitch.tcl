# SCAN CHAINS BY PLACEMENT
# The chains start and end at the scan pins in the middle of the south edge. The clk flops are cut
# into sectors by their angle seen from those pins, west to east, one chain each. A chain runs out
# through the western half of its sector and back through the eastern half. The ring_clk flops,
# which stand in the south-west, head the first chain between two lockup latches. The first latch
# is clocked by clk, like the scan input that times it, and the second by ring_clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# The synthesized top scan outputs are tied low, through a port buffer or not. The port gets a net of
# its own, and a tie or buffer left without loads goes.
proc free_scan_output {name} {
  set bterm [$::block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set inputs 0
      set driver NULL
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr inputs
        }
      }
      if {$inputs > 0 || $driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF)} $master]} {
        error "scan stitch: $name is driven by $master"
      }
      set next NULL
      if {[string match BUF* $master]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
      set old $next
    }
  }
  set net [odb::dbNet_create $::block "${name}_chain"]
  $bterm connect $net
  return $net
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  error "scan stitch: the clock of [$inst getName] comes from no port"
}

# Each chain port gets a port buffer of its own beside its pin, kept through repair like the others.
set chain_buffers {}
proc chain_port_buffer {from to port} {
  set bterm [$::block findBTerm $port]
  set box [$bterm getBBox]
  set core [$::block getCoreArea]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::port_buffer] "chain_port_buffer_[llength $::chain_buffers]"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::chain_buffers $buffer
}

# ORIGIN
set origin_x 0.0
set origin_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list "scan_in\[[expr {$first_scan_port + $chain}]\]" "scan_out\[[expr {$first_scan_port + $chain}]\]"] {
    set box [[$block findBTerm $port] getBBox]
    set origin_x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu / (2 * $scan_chains)}]
    set origin_y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu / (2 * $scan_chains)}]
  }
}

# FLOPS BY CLOCK
set ring_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu - $origin_x}]
  set y [expr {double($y) / $dbu - $origin_y}]
  set entry [list $inst [expr {atan2($y, $x)}] [expr {hypot($x, $y)}]]
  switch -- [clock_port $inst] {
    clk { lappend core_flops $entry }
    ring_clk { lappend ring_flops $entry }
    default { error "scan stitch: [$inst getName] is clocked by [clock_port $inst]" }
  }
}
set core_flops [lsort -real -decreasing -index 1 $core_flops]
set total [expr {[llength $ring_flops] + [llength $core_flops]}]

# ORDER
# Each sector is ordered out along its western half and back along its eastern half.
proc sector_order {flops} {
  set half [expr {[llength $flops] / 2}]
  set out [lsort -real -increasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 2 [lrange $flops $half end]]
  return [concat $out $back]
}

set chain_file [open $stage_dir/scan_chains.txt w]
set lengths {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$first_scan_port + $chain}]
  set length [expr {($chain + 1) * $total / $scan_chains - $chain * $total / $scan_chains}]
  set ring {}
  if {$chain == 0} {
    set ring [lsort -real -decreasing -index 1 $ring_flops]
    set length [expr {$length - [llength $ring_flops]}]
  }
  set sector [lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set order [concat $ring [sector_order $sector]]

  set previous [odb::dbNet_create $block "scan_in_${port}_chain"]
  chain_port_buffer [port_net "scan_in\[$port\]"] $previous "scan_in\[$port\]"
  puts $chain_file "chain $chain scan_in\[$port\]"
  set last_clock clk
  set last_flop [lindex $sector 0 0]
  set lockups 0
  foreach entry $order {
    set flop [lindex $entry 0]
    set clock [clock_port $flop]
    if {$clock ne $last_clock} {
      # Lockup latch, open while the launching clock is low, so that the flop of the other clock
      # takes the bit on a later edge.
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] "scan_lockup_${chain}_$lockups"]
      incr lockups
      [$latch findITerm CLK] connect [[$last_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block "[$latch getName]_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      puts $chain_file "  [$latch getName]"
    }
    [$flop findITerm SI] connect $previous
    set previous [output_net [$flop findITerm QN]]
    puts $chain_file "  [$flop getName]"
    set last_clock $clock
    set last_flop $flop
  }
  # The scan output is gated by the scan enable, so that in functional mode it reads 0 as in the RTL
  # and not the state of the chain's last flop, which no reset sets.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y] getNet]
  set previous [odb::dbNet_create $block "scan_out_${port}_gated"]
  [$gate findITerm Y] connect $previous
  $gate setLocation {*}[$last_flop getLocation]
  $gate setPlacementStatus PLACED
  chain_port_buffer $previous [free_scan_output "scan_out\[$port\]"] "scan_out\[$port\]"
  puts $chain_file "  scan_out\[$port\]"
  lappend lengths [llength $order]
}
close $chain_file

set mean [expr {double($total) / $scan_chains}]
set spread [expr {100.0 * max([tcl::mathfunc::max {*}$lengths] - $mean, $mean - [tcl::mathfunc::min {*}$lengths]) / $mean}]
puts [format "scan stitch: %d flops (%d on ring_clk) in %d chains of %s, at most %.2f%% from the mean" $total \
  [llength $ring_flops] $scan_chains [lsort -unique $lengths] $spread]
if {$spread > 5.0} {
  error "scan stitch: chains differ from their mean by more than 5%"
}

# SCAN ENABLE CLUSTERS
# The scan flops of each fence are cut into clusters of neighbours, and each cluster gets a buffer of
# its own in that fence. Repair then buffers only the net from the port to the cluster buffers, whose
# loads all stand in the channels, and never draws the enable across a partition.
# Placement may have buffered the enable already. That tree is taken out down to the first buffer
# after the port.
set port_buffer_pin [lindex [[[$block findBTerm scan_en] getNet] getITerms] 0]
set enable_net [[[$port_buffer_pin getInst] findITerm Y] getNet]
set leaves {}
set tree_buffers {}
set nets [list $enable_net]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      lappend tree_buffers $inst
    } else {
      lappend leaves $iterm
    }
  }
}
foreach iterm $leaves {
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
foreach inst $tree_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set enable_buffers {}
set by_group [dict create]
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set group [$inst getGroup]
  dict lappend by_group [expr {$group eq "NULL" ? "" : [$group getName]}] $inst
}
# Flops are taken tile by tile, the tiles in rows that alternate direction, so that each cluster
# stays within a few tiles.
proc tile_key {inst} {
  lassign [$inst getLocation] x y
  set size [expr {round($::scan_enable_tile * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set row [expr {$y / $size}]
  set column [expr {$x / $size}]
  if {$row % 2} {
    set column [expr {100000 - $column}]
  }
  return [expr {$row * 200000 + $column}]
}

dict for {group flops} $by_group {
  set flops [lsort -integer -index 0 [lmap flop $flops { list [tile_key $flop] $flop }]]
  set flops [lmap entry $flops { lindex $entry 1 }]
  for {set first 0} {$first < [llength $flops]} {incr first $scan_enable_cluster} {
    set cluster [lrange $flops $first [expr {$first + $scan_enable_cluster - 1}]]
    set name "scan_enable_buffer_[llength $enable_buffers]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_buffer] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $enable_net
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $cluster {
      [$flop findITerm SE] disconnect
      [$flop findITerm SE] connect $net
      lassign [$flop getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    if {$group ne ""} {
      [$block findGroup $group] addInst $buffer
    }
    lappend enable_buffers $buffer
  }
}
puts "scan enable: [llength $enable_buffers] cluster buffers of up to $scan_enable_cluster flops"

global_connect
