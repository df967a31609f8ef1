source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl
source $::env(FLOW_DIR)/irl_top/fences.tcl
source $::env(FLOW_DIR)/irl_top/revision.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PORT BUFFERS
foreach inst [$block getInsts] {
  set unbuffered([$inst getName]) 1
}
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports leaves out inputs that meet only partition pins and inputs under case analysis,
# so those get their buffer here. Clock inputs are left to the tree.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} continue
  set loads [$net getITerms]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1 && ![info exists unbuffered([[[lindex $loads 0] getInst] getName])]} continue
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
}
set port_buffers [lmap inst [$block getInsts] {
  if {[info exists unbuffered([$inst getName])]} continue
  set inst
}]

# Setup repair would take out a port buffer that has slack, since the partition registers
# every port at its pin. The buffers are kept, because the edge strips exist for them.
set_dont_touch [lmap inst $port_buffers { $inst getName }]

# The buffers of the ring, core and TAP pins join the south fence. Left free, the placer stood some
# of them in the mouth of the centre channel, where every bus to the partitions already passes.
set south_group [$block findGroup south]
set south_top [expr {round($south_strip * $dbu)}]
set fenced 0
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[[$bterm getBBox] yMax] < $south_top && [$inst getGroup] eq "NULL"} {
        $south_group addInst $inst
        incr fenced
      }
    }
  }
}
puts "port buffers: $fenced of the south pins fenced into the south strip"
set counts_buffered [count_cells]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
puts "revision: [pair_revision_ties] partners moved beside their tie cells"

# SCAN CHAINS
source $::env(FLOW_DIR)/irl_top/scan_stitch.tcl
set_dont_touch [lmap inst $chain_buffers { $inst getName }]
lappend port_buffers {*}$chain_buffers
set_dont_touch [lmap inst $enable_buffers { [[$inst findITerm Y] getNet] getName }]

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
puts "fences: [join_fences] repair cells joined"
detailed_placement
puts "revision: [fix_revision_ties] partners moved into their tie cell's row, and every pair fixed"
set counts_design [count_cells]

estimate_parasitics -placement
repair_timing -setup
puts "fences: [join_fences] repair cells joined"
detailed_placement
optimize_mirroring
check_placement -verbose
set counts_timing [count_cells]

# PORT BUFFER PLACES
# Every port buffer should stand in the edge strip or the south strip beside its pin.
set die [$block getDieArea]
set strayed {}
foreach inst $port_buffers {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side_gap [expr {min($x - [$die xMin], [$die xMax] - $x)}]
  set south_gap [expr {$y - [$die yMin]}]
  if {$side_gap > $edge_strip * $dbu && $south_gap > $south_strip * $dbu} {
    lappend strayed [$inst getName]
  }
}
puts "port buffers: [llength $port_buffers], outside the edge strips: [llength $strayed] $strayed"

# REPORTS
estimate_parasitics -placement
write_cell_steps $stage_dir [dict create buffered $counts_buffered design $counts_design timing $counts_timing]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# CHECKPOINT
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
write_verilog $stage_dir/irl_top.v

# GLOBAL ROUTE
# The whole top is routed globally to read its congestion, and is not saved routed.
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max

# TRIAL ROUTE AT ONE PARTITION EDGE
# Only the nets between the sample partition's outer pins and the die edge are routed
# in detail, to show that the edge strip takes the port buffers and their wires. Every
# other signal net is marked special, which the detailed router leaves alone.
set sample [$block findInst u_pipe$sample_edge_pipe]
set sample_box [$sample getBBox]
set outer_x [expr {[$sample getOrient] eq "R0" ? [$sample_box xMin] : [$sample_box xMax]}]
set trial_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $sample} continue
    set pin_box [$iterm getBBox]
    if {abs([$pin_box xMin] - $outer_x) <= $dbu || abs([$pin_box xMax] - $outer_x) <= $dbu} {
      set reaches 1
    }
  }
  if {!$reaches} continue
  lappend trial_nets $net
  # The port buffer's other net joins the die edge pin.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $port_buffers $inst] < 0} continue
    foreach other [$inst getITerms] {
      set far [$other getNet]
      if {$far ne "NULL" && $far ne $net && [$far getSigType] eq "SIGNAL"} {
        lappend trial_nets $far
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [lsearch -exact $trial_nets $net] < 0} {
    $net setSpecial
  }
}
puts "trial route: [llength $trial_nets] nets at the outer edge of u_pipe$sample_edge_pipe"
detailed_route -output_drc $stage_dir/trial_route_drc.rpt -verbose 0
write_def $stage_dir/trial_route.def
