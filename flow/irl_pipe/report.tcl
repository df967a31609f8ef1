source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl

read_db $::env(START_DB)
if {$::env(STAGE) ne "place"} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)

# PARASITICS
# Placement estimates before the tree, global routes after it.
if {$::env(STAGE) eq "place"} {
  estimate_parasitics -placement
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route
  estimate_parasitics -global_routing
}

# SLACK BY CORNER
# Setup at the slow corner and hold at the fast one.
set report [open $::env(REPORT) w]
puts $report [format "setup wns %.1f tns %.1f" [worst_slack -max -corner SS] [total_negative_slack -max -corner SS]]
puts $report [format "hold wns %.1f tns %.1f" [worst_slack -min -corner FF] [total_negative_slack -min -corner FF]]
close $report
report_checks -corner SS -path_delay max -group_path_count 10 -format full_clock_expanded >> $::env(REPORT)
report_checks -corner FF -path_delay min -group_path_count 5 -format full_clock_expanded >> $::env(REPORT)
