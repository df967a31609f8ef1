source $::env(FLOW_DIR)/common.tcl
set level $::env(LEVEL)

# DESIGN
# The top is linked with the partition's netlist under every copy, so that the clock and edge of
# each flop on a chain come from the timer in shift mode.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $level
read_sdc $::env(SDC_FILE)

# REGISTERS BY CLOCK AND EDGE
# A flop takes its edge from the clock edge that triggers it, and a lockup latch is named by the
# level at which it is transparent.
set registers [dict create]
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  foreach {kind option edge} {-edge_triggered -rise_clock rise -edge_triggered -fall_clock fall
      -level_sensitive -rise_clock high -level_sensitive -fall_clock low} {
    foreach cell [all_registers $kind $option $clock] {
      dict lappend registers [get_full_name $cell] [list $clock_name $edge [get_property $cell ref_name]]
    }
  }
}

# POLARITY OF EACH SCAN OUTPUT
set polarity [dict create]
set channel [open $::env(CHAIN_LOG)]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d+): (\d+) flops, .* scan_out (true|inverted)$} $line -> chain flops sense]} {
    dict set polarity $chain [list $flops $sense]
  }
}
close $channel

# ELEMENTS
set elements [dict create]
set channel [open $::env(CHAINS)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign $line chain position bit instance kind clock inverted
  if {![dict exists $registers $instance]} {
    error "chain $chain: $instance is no register in shift mode"
  }
  set found [dict get $registers $instance]
  if {[llength $found] != 1} {
    error "chain $chain: $instance is clocked [llength $found] ways: $found"
  }
  lassign [lindex $found 0] timed_clock edge cell
  if {$timed_clock ne $clock} {
    error "chain $chain: $instance is on $clock in the layout and on $timed_clock in shift mode"
  }
  if {($kind eq "flop") != ($edge in {rise fall})} {
    error "chain $chain: $instance is a $kind but triggers on $edge"
  }
  dict lappend elements $chain [list $position $bit $instance $cell $kind $clock $edge $inverted]
}
close $channel
if {[lsort -integer [dict keys $elements]] ne [lsort -integer [dict keys $polarity]]} {
  error "chains [dict keys $elements] in the order table, [dict keys $polarity] in the chain log"
}

# TABLE
set table [open $::env(OUTPUT) w]
puts $table "# $level scan chains in shift mode, each from scan_in to scan_out"
puts $table "# chain scan_in scan_out flops lockups clocks flop_edges lockup_levels scan_out"
dict for {chain members} $elements {
  set flops 0
  set lockups 0
  set clocks {}
  set edges {}
  set levels {}
  foreach member $members {
    lassign $member position bit instance cell kind clock edge
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    if {$kind eq "flop"} {
      incr flops
      if {$edge ni $edges} {
        lappend edges $edge
      }
    } else {
      incr lockups
      if {$edge ni $levels} {
        lappend levels $edge
      }
    }
  }
  lassign [dict get $polarity $chain] logged_flops sense
  if {$logged_flops != $flops} {
    error "chain $chain: $flops flops in the order table, $logged_flops in the chain log"
  }
  puts $table [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %d %s %s %s %s" $chain $chain $chain $flops $lockups \
    [join $clocks ,] [join $edges ,] [expr {$lockups ? [join $levels ,] : "-"}] $sense]
}
puts $table "# chain position bit instance cell kind clock edge inverted"
dict for {chain members} $elements {
  foreach member $members {
    puts $table "$chain [join $member]"
  }
}
close $table
puts "handoff chains: $level [dict size $elements] chains written to $::env(OUTPUT)"
