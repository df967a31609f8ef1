source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan enable and test mode stay free, so that one session repairs shift, capture and MBIST paths too.
unset_case_analysis [get_ports {scan_en test_mode}]
set counts_tree [count_cells]

set block [ord::get_db_block]

# GLOBAL ROUTE
global_route -congestion_report_file $stage_dir/congestion_first.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
set counts_repair [count_cells]

global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas -ratio_margin 30
check_antennas

# PIN COLUMN BLOCKAGES
set column_blockages [block_sram_pin_columns]

# DETAILED ROUTE
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
foreach blockage $column_blockages {
  odb::dbObstruction_destroy $blockage
}
check_antennas

# REPORTS
write_cell_steps $stage_dir [dict create tree $counts_tree repair $counts_repair routed [count_cells]]
report_design_area

# CHECKPOINT
# Written ahead of extraction, which would drop the router's patches from the database.
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog $stage_dir/irl_pipe.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/irl_pipe.spef
read_spef $stage_dir/irl_pipe.spef
puts [format "route: extracted, setup %.1f ps, hold %.1f ps, setup TNS %.1f ps" [worst_slack -max] [worst_slack -min] \
  [total_negative_slack -max]]
puts "route: [router_markers $stage_dir/route_drc.rpt] router markers"
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
