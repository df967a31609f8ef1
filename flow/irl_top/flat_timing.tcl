source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set corner [lindex $corners 0]

# DESIGN
# The top's and the partition's final netlists are linked into one flat design, so that paths across
# the partition pins are timed through the partition's own cells and wires.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier irl_top

# PARASITICS
# Every copy of the partition reads the partition's own extraction under its instance name.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(TOP_SPEF)
set partitions [lsort -dictionary [lsearch -all -inline -regexp [lmap cell [get_cells u_pipe*] { get_full_name $cell }] {^u_pipe\d+$}]]
if {[llength $partitions] != 8} {
  error "flat: [llength $partitions] partitions found, not 8"
}
foreach partition $partitions {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# REPORTS
set report [open $stage_dir/flat_$corner.rpt w]
puts $report [format "corner %s: setup %.1f ps, setup TNS %.1f ps, hold %.1f ps" $corner [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $stage_dir/flat_$corner.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $stage_dir/flat_$corner.rpt

# The worst path through the partition pins of each copy, each way. Paths begin and end at leaf
# cells, so the hierarchical pins are passed through.
set crossing [open $stage_dir/flat_${corner}_crossing.rpt w]
foreach partition $partitions {
  foreach direction {in out} {
    set pins [get_pins -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $partition/*]
    foreach delay {max min} {
      set path [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      if {[llength $path] == 0} continue
      puts $crossing [format "%-8s %-4s %-3s %8.1f  %s -> %s" $partition $direction $delay \
        [get_property [lindex $path 0] slack] [get_full_name [get_property [lindex $path 0] startpoint]] \
        [get_full_name [get_property [lindex $path 0] endpoint]]]
    }
  }
}
close $crossing
# PORT REGISTERS ACROSS THE LEVELS
# Arrival of the rising clk edge at the clock pin of every register on a port path, traced through
# both levels: the chip's descriptor and verdict ports, whose registers stand inside the partitions,
# and each copy's pins, with the registers on both sides of them. Sign-off weighs one level's
# registers at a time; scripts/check_port_skew.py reads this report. Clock, reset, test and scan
# pins are left out: they have no port budget of their own.
set test_pins {clk rst_n scan_en test_mode scan_in* scan_out*}
proc clk_register_arrivals {cells} {
  set arrivals [dict create]
  foreach cell $cells {
    if {![get_property $cell is_sequential]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
      if {"clk" ni $clocks} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        error "flat clocks: [get_full_name $pin] has no clk arrival"
      }
      dict set arrivals [get_full_name $cell] $arrival
    }
  }
  return $arrivals
}
proc port_path_registers {inputs outputs} {
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
  }
  clk_register_arrivals $cells
}
proc is_test_pin {name} {
  foreach pattern $::test_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set sets [dict create]
dict set sets chip_ports [port_path_registers [get_ports {desc_*}] [get_ports {verdict_*}]]
foreach partition $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $partition/*] {
    if {[is_test_pin [string range [get_full_name $pin] [string length $partition/] end]]} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  # Both sides of each pin: the partition's own port registers and the top's registers that talk
  # to them.
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanout -from $inputs -endpoints_only -only_cells -flat]
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -flat]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -only_cells -flat]
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -flat]
  }
  dict set sets ${partition}_pins [clk_register_arrivals $cells]
}
set clocks_report [open $stage_dir/flat_${corner}_clocks.rpt w]
puts $clocks_report "corner $corner period [get_property [get_clocks clk] period] ps: rising clk arrivals at register clock pins"
dict for {name arrivals} $sets {
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    error "flat clocks: no clk register on the port paths of $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts $clocks_report [format "set %s registers %d mean %.1f min %.1f max %.1f" $name [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
dict for {name arrivals} $sets {
  dict for {register arrival} $arrivals {
    puts $clocks_report [format "register %s %s %.1f" $name $register $arrival]
  }
}
close $clocks_report
puts "flat: [exec head -n 1 $stage_dir/flat_$corner.rpt]"
