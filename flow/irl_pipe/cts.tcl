source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan enable and test mode stay free in the flow, so that shift and capture paths get hold repair.
unset_case_analysis [get_ports {scan_en test_mode}]
set counts_placed [count_cells]

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would give the SRAMs a macro tree of their own. They are hung on the register
# tree afterwards instead, a little ahead of the registers that drive them.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      set iterm [$block findITerm [get_full_name $pin]]
      lappend sram_clock_pins [list $iterm $cell]
      $iterm disconnect
    }
  }
}

# CLOCK TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM CLOCK TAPS
# A tree stage takes about the lead at the slow corner. Each SRAM gets a clock buffer of its own
# beside its clock pins, fed from the tree two stages above the registers: the input net of the
# driver of the leaf buffer nearest to the SRAM. The SRAM then arrives about one stage ahead of the
# registers round it, and its 25 fF pins load no net of the register tree.
proc input_net {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm CLK] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A leaf below a clock gate would take the SRAM off the free-running clock, so that it missed the
# March's edges and reads after idle cycles. Only leaves with no gate above them serve as taps.
proc gated_above {inst} {
  while {$inst ne "NULL"} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [input_net $inst]
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
    set inst [net_driver $net]
  }
  return 0
}

set leaf_buffers {}
set gated_leaves 0
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  if {[gated_above $driver]} {
    incr gated_leaves
  } else {
    lappend leaf_buffers $driver
  }
}
puts "SRAM clock taps: [llength $leaf_buffers] free-running register leaves, $gated_leaves behind clock gates"

set sram_pins {}
foreach entry $sram_clock_pins {
  lassign $entry iterm cell
  dict lappend sram_pins [get_full_name $cell] $iterm
}

set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
dict for {sram iterms} $sram_pins {
  lassign [[lindex $iterms 0] getAvgXY] ok pin_x pin_y
  set nearest {}
  set least 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $least} {
      set least $distance
      set nearest $buffer
    }
  }
  set tap_net [input_net $nearest]
  set parent [net_driver $tap_net]
  if {$parent ne "NULL" && [input_net $parent] ne "NULL"} {
    set tap_net [input_net $parent]
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "sram_clock_$index"]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $buffer_net
  foreach iterm $iterms {
    $iterm connect $buffer_net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr index
}
detailed_placement
global_connect
estimate_parasitics -placement
set counts_tree [count_cells]

set tap_report [open $stage_dir/sram_clock_taps.rpt w]
puts $tap_report [format "%-52s %9s %9s %9s %9s %-6s %s" pin registers arrival sram lead gated tap]
foreach entry $sram_clock_pins {
  lassign $entry iterm cell
  set data_pins [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set arrivals {}
  foreach register [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
    if {[string match *_ASAP7_75t_* [get_property $register ref_name]]} {
      foreach clock_pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
        lappend arrivals [get_property $clock_pin arrival_max_rise]
      }
    }
  }
  set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / max([llength $arrivals], 1)}]
  set sram_arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
  set tap_buffer [net_driver [$iterm getNet]]
  set gated [expr {[gated_above $tap_buffer] ? "yes" : "no"}]
  puts $tap_report [format "%-52s %9d %9.1f %9.1f %9.1f %-6s %s" [$iterm getName] [llength $arrivals] $register_arrival \
    $sram_arrival [expr {$register_arrival - $sram_arrival}] $gated [[input_net $tap_buffer] getName]]
  if {$gated eq "yes"} {
    close $tap_report
    error "SRAM clock taps: [$iterm getName] is fed from behind a clock gate"
  }
}
close $tap_report
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
set counts_setup [count_cells]

unset_dont_use {HB*}
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set counts_hold [count_cells]

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# REPORTS
write_cell_steps $stage_dir [dict create placed $counts_placed tree $counts_tree setup $counts_setup hold $counts_hold]
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# CHECKPOINT
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog $stage_dir/irl_pipe.v
