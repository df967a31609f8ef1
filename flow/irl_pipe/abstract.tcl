source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl

# One corner a session: with several loaded, a fast view takes the slow clock-to-output.
set corner [lindex $corners 0]
read_db $::env(START_DB)

# The constraints leave out the driving cells for views, since the clock port's driver would be
# counted into every arc.
set ::timing_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# PARASITICS
read_spef $::env(SPEF)

# VIEWS
write_timing_model -library_name irl_pipe_$corner -corner $corner $::env(VIEW)
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers [file dirname $::env(VIEW)]/irl_pipe.lef
}
