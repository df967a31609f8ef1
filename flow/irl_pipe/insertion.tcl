source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl

# One corner a session, as for the views.
set corner [lindex $corners 0]
read_db $::env(START_DB)
set ::timing_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
read_spef $::env(SPEF)

# REGISTER CLOCK ARRIVALS
# Flat timing at the top takes its reference register from these as well as from the top's own.
source $::env(FLOW_DIR)/register_arrivals.tcl
set arrivals [register_arrivals clk $corner]
if {[llength $arrivals] == 0} {
  error "insertion: no register on clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $::env(REPORT) w]
puts $out [format "corner %s registers %d mean %.3f min %.3f max %.3f" $corner [llength $arrivals] $mean \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out
