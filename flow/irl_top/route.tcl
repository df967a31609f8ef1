source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set counts_tree [count_cells]

# GLOBAL ROUTE
global_route -allow_congestion -congestion_report_file $stage_dir/congestion_first.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Setup is repaired with the functional case analysis.
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $::env(SDC_FILE) $hold_margin
detailed_placement
check_placement -verbose
set counts_repair [count_cells]

# The gcells that hold a partition's edge pins count as full, since the abstract blocks every layer
# of them, and a wire that enters a pin there shows as one track over. A few such edges are left to
# the detailed router, which enters those pins from the channel. More stop the stage.
read_constraints $::env(SDC_FILE)
file delete -force $stage_dir/congestion.rpt
global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
# The router writes the report only when some edge is over capacity.
set overflow 0
if {[file exists $stage_dir/congestion.rpt]} {
  set channel [open $stage_dir/congestion.rpt]
  foreach {all capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $channel]] {
    if {$usage > $capacity} {
      incr overflow
    }
  }
  close $channel
}
puts "route: $overflow gcell edges over capacity after repair"
if {$overflow > $route_overflow_limit} {
  error "route: $overflow gcell edges over capacity, more than $route_overflow_limit"
}
report_worst_slack -max
report_worst_slack -min
puts [format "route: global, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# DETAILED ROUTE
# A further call goes on from the wires of the last one, so the router is called again while
# markers remain.
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  set markers [router_markers $stage_dir/route_drc.rpt]
  puts "route: detailed route pass $pass, $markers router markers"
  if {$markers == 0} break
}
check_antennas

# REPORTS
write_cell_steps $stage_dir [dict create tree $counts_tree repair $counts_repair routed [count_cells]]
report_design_area

# CHECKPOINT
# Written ahead of extraction, which would drop the router's patches from the database.
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
write_verilog $stage_dir/irl_top.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/irl_top.spef
read_spef $stage_dir/irl_top.spef
puts [format "route: extracted, setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [worst_slack -max] [worst_slack -min] \
  [total_negative_slack -max]]
puts "route: [router_markers $stage_dir/route_drc.rpt] router markers"
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
