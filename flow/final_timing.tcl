source $::env(FLOW_DIR)/common.tcl
set level $::env(LEVEL)
source $::env(FLOW_DIR)/$level/settings.tcl
if {$level eq "irl_top"} {
  source $::env(FLOW_DIR)/irl_top/partition_views.tcl
}
set report_dir $::env(REPORT_DIR)
set corner $::env(CORNERS)

read_db $::env(START_DB)
set ::clock_tree_built 1
read_extracted $::env(SPEF) $::env(SDC_FILE)

# FUNCTIONAL MODE
set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $report_dir/setup_$corner.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $report_dir/hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_$corner.rpt

# SCAN ENABLE AND TEST MODE FREE
# The state in which the ECO repairs hold, which covers the shift paths as well.
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_free [worst_slack -min]

set report [open $report_dir/timing_$corner.rpt w]
puts $report [format "final %s: setup %.1f ps, hold %.1f ps, hold %.1f ps with scan enable and test mode free" \
  $corner $setup $hold $hold_free]
close $report
