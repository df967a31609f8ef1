source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl
source $::env(FLOW_DIR)/register_arrivals.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
set ::clock_tree_built 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
# OpenROAD's extraction of the routed DEF, as sign-off's, or a sign-off run's own extraction of this
# routed database where one is given.
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  foreach corner $corners {
    if {![file exists $::env(SPEF_DIR)/$corner.spef]} {
      error "eco: $::env(SPEF_DIR) has no $corner.spef"
    }
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
  }
  read_constraints $::env(SDC_FILE)
  puts "eco: parasitics of $::env(SPEF_DIR)"
} else {
  read_extracted $::env(ROUTED_SPEF) $::env(SDC_FILE)
}
set setup_before [worst_slack -max]
unset_case_analysis [get_ports {scan_en test_mode}]
set hold_before [worst_slack -min]
read_constraints $::env(SDC_FILE)
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# PLACEMENT AS ROUTED
set placed [lock_placement $block]

# REPAIR
# Only what misses its margin is repaired, so that a clean database passes through unchanged. Hold
# is repaired with scan enable and test mode free as in the route stage.
global_route -start_incremental

# HOLD CELLS ON SETUP PATHS
# Hold repair ahead of routing works on estimates and can leave delay cells on a path that falls short
# of its setup margin once the wires are extracted, while its hold has slack to spare (two HB3xp67,
# 166 ps at SS, where 8 ps at FF would have served). Those cells come out of every path under the
# margin, and the hold repair below puts back what hold needs. Their nets lose their wires, since the
# router keeps no merged net whole.
set hold_cells [dict create]
if {$setup_before < $eco_setup_margin} {
  foreach path_end [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
      if {[string match HB* [get_property $cell ref_name]] || [string match hold* [get_full_name $cell]]} {
        dict set hold_cells [get_full_name $cell] 1
      }
    }
  }
}
set hold_cell_nets {}
foreach name [dict keys $hold_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend hold_cell_nets [$net getName]
    }
  }
}
if {[dict size $hold_cells] > 0} {
  remove_buffers {*}[dict keys $hold_cells]
}
foreach name $hold_cell_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $hold_cells] hold cells taken off setup misses"

repair_design
if {$setup_before < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {$hold_before < $eco_hold_margin || [dict size $hold_cells] > 0} {
  repair_hold $::env(SDC_FILE) $eco_hold_margin
  read_constraints $::env(SDC_FILE)
}

# SCAN INPUT HOLD
# Flat timing takes a port budget's reference register from the registers of both levels, where the
# views offer only the top's. The scan inputs' minimum input delay is lowered by the gap between the
# two means at FF, with each partition's registers at its clock pin's arrival plus their mean
# insertion from the partition's table. A scan input whose hold then misses the margin gets a delay
# cell in front of its partition pin. Hold repair would not serve, because once it runs it lifts
# every port path of the partitions well past the margin (852 cells).
set channel [open $::env(PARTITION_DIR)/irl_pipe_FF_insertion.txt]
set text [read $channel]
close $channel
if {![regexp {registers (\d+) mean ([-0-9.]+)} $text -> partition_count partition_mean]} {
  error "eco: no register count and mean in $::env(PARTITION_DIR)/irl_pipe_FF_insertion.txt"
}
set top_arrivals [register_arrivals clk FF]
set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
set flat_sum [tcl::mathop::+ {*}$top_arrivals]
set flat_count [llength $top_arrivals]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == irl_pipe" *] -filter "name == clk"] {
  set flat_sum [expr {$flat_sum + $partition_count * ([mid_rise $pin clk FF] + $partition_mean)}]
  incr flat_count $partition_count
}
set flat_mean [expr {$flat_sum / $flat_count}]
set scan_input_hold_extra [expr {max(0.0, $top_mean - $flat_mean)}]
puts [format "eco: mean clock arrival at FF %.1f ps over the top's %d registers and %.1f ps over both levels, so the scan inputs' hold allowance is %.1f ps" \
  $top_mean [llength $top_arrivals] $flat_mean $scan_input_hold_extra]

unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$scan_input_hold_extra}] [get_ports scan_in*]
set scan_hold_cells 0
foreach port [get_ports scan_in*] {
  for {set cells 0} {$cells < 3} {incr cells} {
    set path [find_timing_paths -from $port -path_delay min]
    if {[llength $path] == 0 || [get_property [lindex $path 0] slack] >= $hold_margin} break
    insert_buffer -load_pins [get_property [lindex $path 0] endpoint] -buffer_cell $scan_hold_cell \
      -buffer_name scan_hold -net_name scan_hold_net
    incr scan_hold_cells
  }
}
read_constraints $::env(SDC_FILE)
puts "eco: $scan_hold_cells delay cells on scan inputs"

detailed_placement
check_placement -verbose

# TOUCHED NETS
puts "eco: [unwire_changed_nets $block $placed] nets rerouted"
global_route -end_incremental

# DETAILED ROUTE
# The rerouted nets crowd the south strip, where one call can leave markers. A further call goes on
# from the wires of the last one, so the router is called again while markers remain.
for {set pass 1} {$pass <= 3} {incr pass} {
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  set markers [router_markers $stage_dir/route_drc.rpt]
  puts "eco: detailed route pass $pass, $markers router markers"
  if {$markers == 0} break
}

# A patch that the router cannot close is worse than the timing miss it was to mend, so the routed
# database then passes through unchanged and the miss stays for the run record.
if {$markers > 0} {
  set start_dir [file dirname $::env(START_DB)]
  foreach file {irl_top.odb irl_top.def irl_top.v} {
    file copy -force $start_dir/$file $stage_dir/$file
  }
  puts "eco: rejected, $markers router markers left after $pass passes; the routed database stands"
  exit
}

# CHECKPOINT
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
write_verilog $stage_dir/irl_top.v

puts "eco: [router_markers $stage_dir/route_drc.rpt] router markers"
