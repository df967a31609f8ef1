source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set corner $::env(CORNERS)

read_db $::env(START_DB)
set ::clock_tree_built 1
read_extracted $::env(SPEF) $::env(SDC_FILE)
set report [open $::env(REPORT) w]

# AGGREGATE GRANT TO VERDICT
# The grant register's output crosses the partition from the east pins to the verdict register.
set grant [get_cells -quiet {agg_grant_q*}]
set allow [get_pins -quiet {u_verdict.verdict_allow*/D}]
if {[llength $grant] != 1 || [llength $allow] != 1} { error "paths: no grant register or verdict register" }
foreach delay {max min} {
  set path [lindex [find_timing_paths -from $grant -to $allow -path_delay $delay] 0]
  puts $report [format "%s agg_grant_q to verdict_allow: %s slack %.1f ps" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack]]
}

# THROUGH THE PATCH
# Every net that the change added, in the functional mode and with scan enable and test mode free.
set nets [get_nets -quiet eco_monitor_*]
if {[llength $nets] == 0} {
  puts $report "$corner patch: no patch nets in this database"
} else {
  foreach state {functional free} {
    if {$state eq "free"} { unset_case_analysis [get_ports {scan_en test_mode}] }
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through $nets -path_delay $delay] 0]
      puts $report [format "%s patch, %s: worst %s slack %.1f ps, %s to %s" $corner $state \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  # The monitor register's scan input, on the link that it took over.
  set flop [get_cells -of_objects [get_pins -of_objects [get_nets eco_monitor_monitor_n] -filter "direction == output"]]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -to [get_pins -of_objects $flop -filter "name == SI"] -path_delay $delay] 0]
    puts $report [format "%s scan input of %s: %s slack %.1f ps from %s" $corner [get_full_name $flop] \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack] [get_full_name [get_property $path startpoint]]]
  }
  report_checks -through $nets -path_delay max -format full > $::env(REPORT).setup
  report_checks -through $nets -path_delay min -format full > $::env(REPORT).hold
}
close $report
