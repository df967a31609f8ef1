# METAL CHANGE OF ONE LEVEL
# Reads the level's final database, runs the change's own edits (CHANGE_SCRIPT), routes the changed
# nets with every other net held, checks placement and chains, and writes the changed layout.
set level $::env(LEVEL)
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/$level/settings.tcl
source $::env(FLOW_DIR)/metal_eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::eco_spares [eco_clusters]

# EDITS
source $::env(CHANGE_SCRIPT)

# ROUTE
eco_route $stage_dir

# CHECKS
check_placement -verbose
eco_check_chains $block [expr {[info exists first_scan_port] ? $first_scan_port : 0}] $scan_chains 0.05
eco_write_used $stage_dir/spares_used.rpt

# CHECKPOINT
write_db $stage_dir/$level.odb
write_def $stage_dir/$level.def
write_verilog -remove_cells {FILLER*} $stage_dir/$level.v
puts "change: [dict size $::eco_used] spares used, [dict size $::eco_changed] nets routed again"
puts "change: [router_markers $stage_dir/route_drc.rpt] router markers, [router_markers $stage_dir/check_drc.rpt] check markers"
