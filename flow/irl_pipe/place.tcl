source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)

# A fanout limit of the constraints, if any, replaces this one.
set_max_fanout $max_fanout [current_design]
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCH
source $::env(FLOW_DIR)/irl_pipe/scan_stitch.tcl

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set counts_global [count_cells]

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
detailed_placement
set counts_design [count_cells]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
set counts_timing [count_cells]

# REPORTS
estimate_parasitics -placement
write_cell_steps $stage_dir [dict create global $counts_global design $counts_design timing $counts_timing]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# CHECKPOINT
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog $stage_dir/irl_pipe.v
