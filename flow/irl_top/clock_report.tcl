source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set corner [lindex $corners 0]

set report [open $::env(REPORT) w]
puts $report "corner $corner, arrivals of the rising clk edge in ps"
puts $report [format "%-28s %9s %9s %9s %9s" partition pin slew insertion effective]
set effective {}
set partition_pins [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == irl_pipe" *] -filter "name == clk"] {
  get_full_name $pin
}]
foreach pin [lsort -dictionary $partition_pins] {
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  set slew [get_property [get_pins $pin] slew_max_rise]
  set insertion [partition_insertion $corner $slew]
  lappend effective [expr {$arrival + $insertion}]
  puts $report [format "%-28s %9.1f %9.1f %9.1f %9.1f" $pin $arrival $slew $insertion [expr {$arrival + $insertion}]]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# TOP REGISTERS
set arrivals {}
foreach cell [all_registers -clock clk] {
  if {[get_property $cell ref_name] eq "irl_pipe"} continue
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set partition_mean [mean $effective]
set top_mean [mean $arrivals]
puts $report [format "partitions: effective arrival %.1f to %.1f, mean %.1f" [tcl::mathfunc::min {*}$effective] \
  [tcl::mathfunc::max {*}$effective] $partition_mean]
puts $report [format "top registers on clk: %d, arrival %.1f to %.1f, mean %.1f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $top_mean]
puts $report [format "top registers against partitions: %+.1f" [expr {$top_mean - $partition_mean}]]

# PORT REGISTERS
# Registers of the top that a clk port reaches or that reach one, the ones that sign-off's port skew
# counts at this level.
set port_registers [dict create]
foreach port [get_ports -filter "direction == input"] {
  foreach cell [get_fanout -from $port -endpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] $cell
  }
}
foreach port [get_ports -filter "direction == output"] {
  foreach cell [get_fanin -to $port -startpoints_only -only_cells -flat] {
    dict set port_registers [get_full_name $cell] $cell
  }
}
set port_arrivals {}
dict for {name cell} $port_registers {
  if {[get_property $cell ref_name] eq "irl_pipe" || ![get_property $cell is_sequential]} continue
  foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
    set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
    if {"clk" ni $clocks} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    lappend port_arrivals [list $name $arrival]
  }
}
set worst 0.0
foreach entry $port_arrivals {
  set worst [expr {max($worst, abs([lindex $entry 1] - $top_mean))}]
}
puts $report [format "port registers on clk: %d, furthest %.1f from the mean of the top registers" [llength $port_arrivals] $worst]
foreach entry [lsort -real -index 1 $port_arrivals] {
  puts $report [format "  %-60s %9.1f" {*}$entry]
}
close $report
puts "clock report: [exec head -n [expr {[llength $effective] + 6}] $::env(REPORT) | tail -n 4]"
