source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set_max_fanout $max_fanout [current_design]
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts_placed [count_cells]

# FENCES OFF
# The fences have placed the units. Legalisation keeps cells of no fence out of a fence's rows, which
# would push the tree's buffers away from the registers that they drive, so the fences go now.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PARTITION CLOCK PINS
# Row r holds pipes 3-r and 7-r, whose clock pins face each other across the centre channel.
set clock_net [[$block findBTerm $clock_port] getNet]
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "irl_pipe"} continue
  set inst
}]]
set rows [expr {[llength $partitions] / 2}]
set channel_left 0
set channel_right [$block getDieArea]
set channel_right [$channel_right xMax]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> pipe
  set row [expr {$rows - 1 - $pipe % $rows}]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  lappend row_pins($row) $iterm
  set row_y($row) $y
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } else {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
  $iterm disconnect
}
set trunk_x [expr {($channel_left + $channel_right) / 2}]

# TRUNK
# The trunk climbs the centre channel from the clock pin to a root between the two middle rows,
# which feeds a branch between each pair of outer rows, and each branch two row taps beside the
# clock pins. Every partition pin is therefore three equal stages below the root.
proc trunk_buffer {name y input_net {cell ""}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr {$cell eq "" ? $::trunk_buffer : $cell}]]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($::trunk_x - [$master getWidth] / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

set trunk_cells {}
set sinks [lmap iterm [$clock_net getITerms] { set iterm }]
foreach iterm $sinks {
  $iterm disconnect
}
set port_box [[$block findBTerm $clock_port] getBBox]
set port_y [expr {max([$port_box yMax], round($edge_clearance * $dbu))}]
set root_y [expr {($row_y(1) + $row_y(2)) / 2}]
set steps [expr {int(ceil(double($root_y - $port_y) / ($trunk_step * $dbu)))}]
set net $clock_net
for {set step 0} {$step < $steps} {incr step} {
  set net [trunk_buffer clock_trunk_$step [expr {$port_y + ($root_y - $port_y) * $step / $steps}] $net]
}
set pre_root_net $net
set root_net [trunk_buffer clock_root $root_y $net]
set south_net [trunk_buffer clock_branch_south [expr {($row_y(0) + $row_y(1)) / 2}] $root_net]
set north_net [trunk_buffer clock_branch_north [expr {($row_y(2) + $row_y(3)) / 2}] $root_net]
for {set row 0} {$row < $rows} {incr row} {
  set tap_net($row) [trunk_buffer clock_tap_$row $row_y($row) [expr {$row < $rows / 2 ? $south_net : $north_net}]]
  foreach iterm $row_pins($row) {
    $iterm connect $tap_net($row)
  }
}

# TOP REGISTERS
# The top's registers hang on one tree of their own, rooted beside the trunk root but one trunk stage
# earlier, so that the builder balances them all together. Delay cells in front of that tree then
# bring the top's registers to the partitions' registers, whose insertion the views give.
set top_root_net [trunk_buffer clock_top_root $root_y $pre_root_net]
set top_net $top_root_net
foreach iterm $sinks {
  $iterm connect $top_net
}
puts "clock trunk: [llength $trunk_cells] buffers, [llength $sinks] top registers on [$top_net getName]"
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# CLOCK TREE
set tree_nets [list [$top_net getName]]
foreach clock {ring_clk tck} {
  lappend tree_nets [[[$block findBTerm $clock] getNet] getName]
}
# The tree is built for balance alone, since the builder otherwise spends skew on the data paths.
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -no_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# BALANCE WITH THE PARTITIONS
# Every port budget counts from the register nearest the mean clock arrival. The top's sign-off takes
# that mean over the top's registers alone, flat timing over both levels, where the partitions'
# registers are the many. The top's registers are therefore brought to the mean arrival of the
# partitions' registers, each partition's at its clock pin plus the mean insertion from its table,
# so that both references, and the port budgets measured from them, agree. The balance is made at FF,
# where hold between the levels is decided. Delay cells go in between the top root and the tree
# until the offset is reached, and the size of the last one is then chosen for it.
source $::env(FLOW_DIR)/register_arrivals.tcl

proc partition_mean_insertion {corner} {
  global mean_insertion
  if {![info exists mean_insertion($corner)]} {
    set channel [open $::env(PARTITION_DIR)/irl_pipe_${corner}_insertion.txt]
    set text [read $channel]
    close $channel
    if {![regexp {registers \d+ mean ([-0-9.]+)} $text -> mean_insertion($corner)]} {
      error "cts: no mean insertion in $::env(PARTITION_DIR)/irl_pipe_${corner}_insertion.txt"
    }
  }
  return $mean_insertion($corner)
}

proc clock_offset {corner} {
  set top [register_arrivals clk $corner]
  set partitions [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == irl_pipe" *] -filter "name == clk"] {
    expr {[mid_rise $pin clk $corner] + [partition_mean_insertion $corner]}
  }]
  expr {[tcl::mathop::+ {*}$top] / [llength $top] - [tcl::mathop::+ {*}$partitions] / [llength $partitions]}
}

proc report_offsets {label} {
  set offsets [dict create]
  foreach corner $::corners {
    dict set offsets $corner [clock_offset $corner]
  }
  puts [format "cts: %s, top registers %+.1f ps at SS and %+.1f ps at FF from the partitions' registers" \
    $label [dict get $offsets SS] [dict get $offsets FF]]
  return [dict get $offsets FF]
}

set target 0.0
set offset [report_offsets "no delay cells"]

# A cell goes in while the offset is short by more than half the step of the cell before it.
set step 0.0
set delays {}
while {$offset + $step / 2 < $target && [llength $delays] < $top_tree_delays_max} {
  lappend delays [insert_buffer -net [$top_root_net getName] -buffer_cell $top_tree_delay \
    -location [list [expr {$trunk_x / $dbu}] [expr {$root_y / $dbu}]] -buffer_name clock_top_delay \
    -net_name clock_top_delay_net]
  detailed_placement
  estimate_parasitics -placement
  set previous $offset
  set offset [report_offsets "[llength $delays] delay cells"]
  set step [expr {$offset - $previous}]
}
if {$offset + $step / 2 < $target} {
  error "cts: $top_tree_delays_max delay cells leave the top's registers [format %.1f [expr {$target - $offset}]] ps short of their offset at FF"
}

# The delay cell that drives the tree sets most of the step, so its size trims the offset.
if {[llength $delays] > 0} {
  foreach inst [$block getInsts] {
    if {![string match clock_top_delay* [$inst getName]]} continue
    set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      [$iterm getInst] getName
    }]
    if {[lsearch -glob $loads clock_top_delay*] < 0} {
      set last $inst
    }
  }
  set best_master [[$last getMaster] getName]
  set best_offset $offset
  foreach master $top_tree_trim_cells {
    $last swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set trial [clock_offset FF]
    if {abs($trial - $target) < abs($best_offset - $target)} {
      set best_master $master
      set best_offset $trial
    }
  }
  $last swapMaster [[ord::get_db] findMaster $best_master]
  detailed_placement
  estimate_parasitics -placement
  report_offsets "last delay cell $best_master"
}
estimate_parasitics -placement
set counts_tree [count_cells]
report_clock_skew

# TIMING REPAIR ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
set counts_setup [count_cells]

estimate_parasitics -placement
repair_hold $::env(SDC_FILE) $hold_margin
detailed_placement
check_placement -verbose
set counts_hold [count_cells]

# GLOBAL ROUTE
# Read with the functional case analysis again.
read_constraints $::env(SDC_FILE)
global_route -verbose -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing

# REPORTS
write_cell_steps $stage_dir [dict create placed $counts_placed tree $counts_tree setup $counts_setup hold $counts_hold]
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# CHECKPOINT
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
write_verilog $stage_dir/irl_top.v
