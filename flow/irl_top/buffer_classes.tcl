read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set longest_count [expr {[info exists ::env(LONGEST)] ? $::env(LONGEST) : 5}]
set long_wire 25.0                ;# um, a repair buffer with a longer net in or out counts as a repeater

# ORIGIN BY NAME
# Cells that the layout adds are told apart by the names that the flow and the repair give them.
# Synthesis names its cells _N_ or after their register ($_ in the name). Ties are the revision's
# own cells or copies from repair_tie_fanout, which names them after their load. Spares carry their
# cluster in the name. Any other name stops the script, so that a new kind of inserted cell is not
# counted as synthesis logic.
proc cell_origin {inst} {
  if {[[$inst getMaster] isBlock]} { return partition }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_c\d+_} $name]} { return spare }
  switch -regexp -- $master {
    {^FILLER} - {^DECAP} { return fill }
    {^TAPCELL} { return tap }
    {^TIE} { return tie }
  }
  switch -regexp -- $name {
    {^(input|output|port_buffer)\d+$} { return port }
    {^(chain_port_buffer|scan_enable_buffer|scan_lockup|scan_out_gate)_} { return scan }
    {^(clkbuf_|clock_)} { return clock }
    {^(hold|scan_hold)\d+$} { return hold }
    {^(load_slew|rebuffer|max_cap|max_length|wire)\d+$} { return repair }
    {^remap\d+$} { return remap }
    {^_\d+_$} - {\$_} { return synthesis }
  }
  error "buffer classes: no origin known for $name ($master)"
}

set origins {port repair remap hold clock scan tie spare}

# Inserted cells with one input and one output pass their net on, and so do the inverters and buffers
# of synthesis, so that a chain of them is one signal from its logic driver to its logic loads. The
# top core reset, for one, reaches its loads through several stages of synthesized inverters.
proc passes_net {inst} {
  global origin
  if {$origin($inst) in {port repair hold clock}} {
    return 1
  }
  if {$origin($inst) eq "synthesis"} {
    return [regexp {^(INV|BUF)} [[$inst getMaster] getName]]
  }
  regexp {^(chain_port|scan_enable)_buffer} [$inst getName]
}

foreach inst [$block getInsts] {
  set origin($inst) [cell_origin $inst]
}

# NET CHAINS
# A terminal is a port, a partition pin or a cell pin.
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list port [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    return [list iterm [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  return [list none {} {}]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc root_net {net} {
  global root_memo
  if {[info exists root_memo($net)]} {
    return $root_memo($net)
  }
  set root $net
  lassign [net_driver $net] kind inst pin
  if {$kind eq "iterm" && [passes_net $inst]} {
    set above [input_net $inst]
    if {$above ne "NULL"} {
      set root [root_net $above]
    }
  }
  set root_memo($net) $root
  return $root
}

proc leaves {net} {
  global leaf_memo
  if {[info exists leaf_memo($net)]} {
    return $leaf_memo($net)
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes_net $inst]} {
      set below [output_net $inst]
      if {$below ne "NULL"} {
        lappend found {*}[leaves $below]
      }
    } else {
      lappend found [list iterm $inst [[$iterm getMTerm] getName]]
    }
  }
  set leaf_memo($net) $found
  return $found
}

# CLASSES
# Clock and reset come first, then scan, then the partition pin or port that the net meets, then the
# top's own bus registers.
set classes {cfg mbist agg desc_verdict scan clock reset other}
set class_titles {
  cfg "configuration bus (cfg_*)"
  mbist "MBIST bus (mbist_*)"
  agg "aggregate request and grant"
  desc_verdict "descriptor and verdict ports"
  scan "scan chain, enable and test mode"
  clock "clock"
  reset "reset"
  other "other"
}
set clock_ports {clk ring_clk tck}
set reset_ports {rst_n ring_rst_n trst_n}
set scan_port_patterns {scan_en test_mode scan_in* scan_out*}

proc terminal_name {terminal} {
  lassign $terminal kind object pin
  switch -- $kind {
    port { return $object }
    iterm { return [$object getName]/$pin }
    default { return undriven }
  }
}

proc pin_class {name} {
  switch -glob -- $name {
    cfg_* { return cfg }
    mbist_* { return mbist }
    agg_* { return agg }
    desc_* - verdict_* { return desc_verdict }
    scan_* - test_mode { return scan }
    rst_n { return reset }
    clk { return clock }
  }
  return ""
}

proc is_scan_terminal {terminal} {
  lassign $terminal kind object pin
  if {$kind eq "port"} {
    foreach pattern $::scan_port_patterns {
      if {[string match $pattern $object]} { return 1 }
    }
    return 0
  }
  if {$kind ne "iterm"} { return 0 }
  if {[[$object getMaster] isBlock]} {
    return [expr {[pin_class $pin] eq "scan"}]
  }
  if {[string match SDF* [[$object getMaster] getName]] && $pin in {SI SE}} { return 1 }
  if {[string match scan_lockup_* [$object getName]] || [string match scan_out_gate_* [$object getName]]} { return 1 }
  return 0
}

proc is_clock_terminal {terminal} {
  lassign $terminal kind object pin
  if {$kind eq "port"} { return [expr {$object in $::clock_ports}] }
  if {$kind ne "iterm"} { return 0 }
  return [expr {$pin in {CLK clk}}]
}

proc is_reset_terminal {terminal} {
  lassign $terminal kind object pin
  if {$kind eq "port"} { return [expr {$object in $::reset_ports}] }
  if {$kind ne "iterm"} { return 0 }
  if {[[$object getMaster] isBlock]} { return [expr {$pin eq "rst_n"}] }
  if {$pin in {SETN RESETN}} { return 1 }
  return [regexp {^(u_reset\.|core_rst_n)} [$object getName]]
}

# The shared buses climb the centre channel through row stage registers, which reach the partition
# pins only through the next row's stage.
proc register_class {name} {
  switch -regexp -- $name {
    {^u_regs\.(row_|up_|own_wait|above_wait|error_seen|chain_)} { return cfg }
    {^u_mbist_seq\.(row_|fail_in)} { return mbist }
  }
  return ""
}

proc all_of {test terminals} {
  if {[llength $terminals] == 0} {
    return 0
  }
  foreach terminal $terminals {
    if {![$test $terminal]} {
      return 0
    }
  }
  return 1
}

proc net_class {net} {
  global class_memo
  if {[info exists class_memo($net)]} {
    return $class_memo($net)
  }
  set root [net_driver [root_net $net]]
  set sinks [leaves $net]
  set class other
  if {[$net getSigType] eq "CLOCK" || [is_clock_terminal $root]} {
    set class clock
  } elseif {[is_reset_terminal $root] || [all_of is_reset_terminal $sinks]} {
    set class reset
  } elseif {[is_scan_terminal $root] || [all_of is_scan_terminal $sinks]} {
    set class scan
  } else {
    set pin_classes {}
    set register_classes {}
    foreach terminal [concat [list $root] $sinks] {
      lassign $terminal kind object pin
      if {$kind eq "port"} {
        lappend pin_classes [pin_class $object]
      } elseif {$kind eq "iterm" && [[$object getMaster] isBlock]} {
        lappend pin_classes [pin_class $pin]
      } elseif {$kind eq "iterm"} {
        lappend register_classes [register_class [$object getName]]
      }
    }
    foreach candidate [concat $pin_classes $register_classes] {
      if {$candidate ni {"" scan clock reset}} {
        set class $candidate
        break
      }
    }
  }
  set class_memo($net) $class
  return $class
}

# UNITS OF THE OTHER CLASS
# By the unit of the driver, else of most loads.
proc instance_unit {inst} {
  if {[regexp {^(u_[a-z_]+)\.([a-z_]+)} [$inst getName] -> unit register]} {
    if {$unit eq "u_regs" && [regexp {^(bucket|refill_shift|agg_read|agg_offset)} $register]} {
      return "u_regs (aggregate fence)"
    }
    return $unit
  }
  return ""
}

proc net_unit {net} {
  lassign [net_driver [root_net $net]] kind object pin
  if {$kind eq "port"} {
    switch -glob -- $object {
      ring_* { return u_ring_bridge }
      tck - tms - tdi - trst_n - tdo* { return u_tap }
      default { return ports }
    }
  }
  if {$kind eq "iterm" && [instance_unit $object] ne ""} {
    return [instance_unit $object]
  }
  set votes [dict create]
  foreach terminal [leaves $net] {
    lassign $terminal kind object pin
    if {$kind eq "port"} {
      dict incr votes [net_unit_of_port $object]
    } elseif {$kind eq "iterm" && [instance_unit $object] ne ""} {
      dict incr votes [instance_unit $object]
    }
  }
  set best "top logic"
  set most 0
  dict for {unit count} $votes {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

proc net_unit_of_port {name} {
  switch -glob -- $name {
    ring_* { return u_ring_bridge }
    tdo* { return u_tap }
  }
  return ports
}

# Routed length, or the half perimeter of the pins where a net has no route yet.
proc net_length {net} {
  if {[$net getWire] ne "NULL"} {
    return [[$net getWire] getLength]
  }
  set box [$net getTermBBox]
  expr {[$box dx] + [$box dy]}
}

# CELLS BY CLASS
foreach class $classes {
  foreach kind [concat $origins area] {
    set table($class,$kind) 0
  }
  set table($class,wire) 0
  set table($class,nets) 0
  set table($class,long) 0
}
set excluded [dict create]
set synthesis 0
set placed_cells {}
foreach inst [$block getInsts] {
  set kind $origin($inst)
  if {$kind in {fill tap partition}} {
    dict incr excluded $kind
    continue
  }
  if {$kind eq "synthesis"} {
    incr synthesis
    continue
  }
  set net [output_net $inst]
  set class [expr {$net eq "NULL" ? "other" : [net_class $net]}]
  incr table($class,$kind)
  if {$kind eq "repair" && max([net_length $net], [net_length [input_net $inst]]) > $long_wire * $dbu} {
    incr table($class,long)
  }
  if {$class eq "other"} {
    set unit [net_unit $net]
    if {![info exists other_cells($unit)]} {
      set other_cells($unit) 0
      set other_wire($unit) 0
    }
    incr other_cells($unit)
  }
  lappend placed_cells [list [$inst getName] $kind $class {*}[$inst getLocation]]
  set master [$inst getMaster]
  set table($class,area) [expr {$table($class,area) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# WIRE BY CLASS
# Wire is counted net by net, each net in its own class. The longest nets are whole chains from the
# synthesized driver to the loads, in the class of their root.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set length [net_length $net]
  set class [net_class $net]
  set table($class,wire) [expr {$table($class,wire) + $length / double($dbu)}]
  if {$class eq "other"} {
    set unit [net_unit $net]
    if {![info exists other_cells($unit)]} {
      set other_cells($unit) 0
      set other_wire($unit) 0
    }
    set other_wire($unit) [expr {$other_wire($unit) + $length / double($dbu)}]
  }
  set root [root_net $net]
  if {![info exists chain_wire($root)]} {
    set chain_wire($root) 0
    set chain_cells($root) 0
  }
  set chain_wire($root) [expr {$chain_wire($root) + $length / double($dbu)}]
  lassign [net_driver $net] kind driver pin
  if {$root ne $net && $origin($driver) ne "synthesis"} {
    incr chain_cells($root)
  }
}
foreach root [array names chain_wire] {
  set class [net_class $root]
  incr table($class,nets)
  lappend chains($class) [list $root $chain_wire($root) $chain_cells($root)]
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "database $::env(START_DB)"
puts $report "synthesis cells $synthesis, left out: [join [lmap {kind count} $excluded {string cat "$kind $count"}] {, }]"
puts $report "wire: routed length, or the half perimeter of a net without a route"
puts $report "repeaters: repair cells with a net over [format %.0f $long_wire] um on their input or output"
puts $report ""
set row_format "%-14s[string repeat { %6d} [llength $origins]] %7d %9d %9.1f %10.1f %6d"
puts $report [format "%-14s[string repeat { %6s} [llength $origins]] %7s %9s %9s %10s %6s" class {*}$origins \
  cells repeaters area_um2 wire_um nets]
foreach kind [concat $origins cells long area wire nets] {
  set total($kind) 0
}
foreach class $classes {
  set table($class,cells) [tcl::mathop::+ {*}[lmap kind $origins {set table($class,$kind)}]]
  puts $report [format $row_format $class {*}[lmap kind [concat $origins cells long area wire nets] {set table($class,$kind)}]]
  foreach kind [concat $origins cells long area wire nets] {
    set total($kind) [expr {$total($kind) + $table($class,$kind)}]
  }
}
puts $report [format $row_format total {*}[lmap kind [concat $origins cells long area wire nets] {set total($kind)}]]

puts $report ""
puts $report [format "%-26s %6s %10s" "other, by unit" cells wire_um]
foreach unit [lsort [array names other_cells]] {
  puts $report [format "%-26s %6d %10.1f" $unit $other_cells($unit) $other_wire($unit)]
}

# LONGEST NETS
foreach class $classes {
  puts $report ""
  puts $report "longest nets, [dict get $class_titles $class]"
  if {![info exists chains($class)]} continue
  foreach chain [lrange [lsort -real -decreasing -index 1 $chains($class)] 0 [expr {$longest_count - 1}]] {
    lassign $chain root length cells
    set driver [terminal_name [net_driver $root]]
    set sinks [leaves $root]
    set first [expr {[llength $sinks] ? [terminal_name [lindex $sinks 0]] : "none"}]
    puts $report [format "  %8.1f um %4d cells %4d loads  %s -> %s" $length $cells [llength $sinks] $driver $first]
  }
}
close $report

# CELL LIST
if {[info exists ::env(CELL_LIST)]} {
  set channel [open $::env(CELL_LIST) w]
  foreach entry $placed_cells {
    lassign $entry name kind class x y
    puts $channel [format "%s %s %s %.3f %.3f" $name $kind $class [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  close $channel
}

puts "buffer classes: $total(cells) inserted cells, [format %.1f $total(area)] um2, [format %.0f $total(wire)] um of wire"
puts "buffer classes: written to $::env(REPORT)"
