# PARTITION VIEWS
# The partitions are timed by their Liberty views, one a corner, read before the layout.
foreach corner $corners {
  read_liberty -corner $corner $::env(PARTITION_DIR)/irl_pipe_$corner.lib
}

# PARTITION INSERTION DELAY
# A partition's own clock insertion is the max_clock_tree_path arc of its clk pin in the view of a
# corner, interpolated at the slew that the pin sees.
proc liberty_numbers {text} {
  lmap value [split [string map {\" "" \\ "" " " ""} $text] ,] { expr {double($value)} }
}

proc partition_insertion {corner slew} {
  global insertion_table
  if {![info exists insertion_table($corner)]} {
    set channel [open $::env(PARTITION_DIR)/irl_pipe_$corner.lib]
    set liberty [read $channel]
    close $channel
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)} $liberty -> template values
    set pattern [string cat {lu_table_template\(} $template {\)\s*\{[^\}]*index_1\(([^)]*)\)}]
    regexp $pattern $liberty -> slews
    set insertion_table($corner) [list [liberty_numbers $slews] [liberty_numbers $values]]
  }
  lassign $insertion_table($corner) slews values
  for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# HOLD REPAIR
# With a margin of zero or more the repair also pads ends that already meet hold, and it sized those
# cells from the slack of the whole net: on u_pipe1/agg_req_class[0] it put an HB3xp67, 38 ps at FF and
# 83 ps at SS, on a pin whose worst hold path met by 15 ps. The repair is therefore given a margin just
# below zero, and the margin that it is to keep goes into the hold uncertainty while it runs. Scan enable
# and test mode are free, so that shift and capture paths get their share.
proc repair_hold {sdc margin} {
  set ::hold_repair_margin $margin
  read_constraints $sdc
  unset ::hold_repair_margin
  unset_case_analysis [get_ports {scan_en test_mode}]
  unset_dont_use {HB*}
  repair_timing -hold -hold_margin -0.01
}
