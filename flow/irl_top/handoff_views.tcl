source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl

# One corner a session, as for the partition's views.
set corner [lindex $corners 0]
read_db $::env(START_DB)

# CONSTRAINTS
# Without driving cells, since the clock port's driver would be counted into every arc. The top's
# constraints hold scan_en and test_mode by case analysis, which would leave the gated scan outputs
# constant and the view with no arc to them, so they are freed here as in the partition's views.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]

# PARASITICS
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name irl_top_$corner -corner $corner $::env(VIEW)
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(VIEW)]/irl_top.lef
}
puts "handoff views: irl_top $corner written"
