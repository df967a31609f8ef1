source $::env(FLOW_DIR)/common.tcl
if {[info exists ::env(PARTITION_DIR)]} {
  source $::env(FLOW_DIR)/irl_top/partition_views.tcl
}

read_db $::env(START_DB)

# The port budgets are measured against the mean clock arrival on the extracted tree when the mode's
# constraints are read, and written out as plain numbers with their reference register. With SS and
# FF loaded, one register is chosen for both corners, where sign-off chooses one a corner.
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(HANDOFF_SDC)
puts "handoff sdc: [file tail $::env(SDC_FILE)] written to $::env(HANDOFF_SDC)"
