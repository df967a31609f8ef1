# With SS and FF loaded, every driving cell is written with the SS library's name, which a session of
# TT or FF alone cannot read, so the constraints are written from SS alone.
set ::env(CORNERS) SS
source $::env(FLOW_DIR)/common.tcl
if {[info exists ::env(PARTITION_DIR)]} {
  source $::env(FLOW_DIR)/irl_top/partition_views.tcl
}

read_db $::env(START_DB)

# The port budgets are measured against the mean clock arrival on the extracted tree when the mode's
# constraints are read, and written out as plain numbers with their reference register. One file
# serves every corner, and its register is the one nearest the mean at SS. That register lies within
# 1.4 ps of the TT and FF means (run record "Read-back of the hand-off views").
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc $::env(HANDOFF_SDC)
puts "handoff sdc: [file tail $::env(SDC_FILE)] written to $::env(HANDOFF_SDC)"
