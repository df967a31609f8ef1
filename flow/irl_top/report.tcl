source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl

read_db $::env(START_DB)
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# SLACK BY MODE
set report [open $::env(REPORT) w]
puts $report [format "mode %s setup wns %.1f tns %.1f hold wns %.1f" $::env(MODE) \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $::env(REPORT)
