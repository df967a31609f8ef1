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
puts "flat: [exec head -n 1 $stage_dir/flat_$corner.rpt]"
