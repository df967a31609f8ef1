source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# OpenROAD's extraction of the routed DEF, as sign-off's. Setup is judged with scan enable and test
# mode held as in the SDC, since with them free the functional budget lands on the scan outputs,
# which only the slow shift clock times. Hold is judged and repaired with them free, so that shift
# paths are covered too.
read_extracted $::env(ROUTED_SPEF) $::env(SDC_FILE)
set setup_before [worst_slack -max]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_before [worst_slack -min]
read_constraints $::env(SDC_FILE)
puts [format "eco: before, setup %.1f ps, hold %.1f ps with scan enable and test mode free" $setup_before $hold_before]

# PLACEMENT AS ROUTED
set placed [lock_placement $block]

# REPAIR
# Only what misses its margin is repaired, so that a clean database passes through unchanged.
global_route -start_incremental
repair_design
if {$setup_before < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
if {$hold_before < $hold_margin} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_dont_use {HB*}
  # Hold cells go only where the path keeps its setup margin, since a short path often shares its D
  # pin with a long one.
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
  read_constraints $::env(SDC_FILE)
}
detailed_placement
check_placement -verbose

# TOUCHED NETS
puts "eco: [unwire_changed_nets $block $placed] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
# The SRAM pin columns are blocked on M5 as in the route stage. Without that, three markers stood at
# an SRAM pin that a hold cell of this stage drives, through three calls of the router.
set column_blockages [block_sram_pin_columns]
detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
foreach blockage $column_blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect
check_placement -verbose

# CHECKPOINT
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog -remove_cells {FILLER*} $stage_dir/irl_pipe.v

puts "eco: [router_markers $stage_dir/route_drc.rpt] router markers"
