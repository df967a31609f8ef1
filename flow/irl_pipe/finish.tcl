source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells carry M1 shapes that could break spacing to the wires routed beside them.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# ROWS AND CHAINS
check_rows $block
check_scan_chains $block 0 $scan_chains

# FINAL VIEWS
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog -remove_cells {FILLER*} $stage_dir/irl_pipe.v
write_sdc $stage_dir/irl_pipe.sdc

report_design_area
