source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)

# A fanout limit of the constraints, if any, replaces this one.
set_max_fanout $max_fanout [current_design]
read_constraints $::env(SDC_FILE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# PIN REGIONS
# Each side takes the longest stretch of its edge that no SRAM flush with it covers, since M4 pins
# there could not be reached.
proc free_span {side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edge [expr {$side eq "left" ? [$die xMin] : [$die xMax]}]
  set halo [expr {round($::macro_halo * $dbu)}]
  set covered {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && ([$box xMin] == $edge || [$box xMax] == $edge)} {
      lappend covered [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set best {0 0}
  set start [$die yMin]
  foreach span [concat [lsort -integer -index 0 $covered] [list [list [$die yMax] [$die yMax]]]] {
    lassign $span low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  return [format "%.3f-%.3f" {*}[lmap value $best {expr {$value / double($dbu)}}]]
}
set_io_pin_constraint -pin_names [get_ports $west_pins] -region left:[free_span left]
set_io_pin_constraint -pin_names [get_ports $east_pins] -region right:[free_span right]

# GLOBAL PLACEMENT
global_placement -skip_io -density $place_density
place_pins -hor_layers $pin_layers -ver_layers M5
global_placement -timing_driven -routability_driven -density $place_density

# SCAN STITCH
source $::env(FLOW_DIR)/irl_pipe/scan_stitch.tcl
place_pins -hor_layers $pin_layers -ver_layers M5

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set counts_global [count_cells]

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H
detailed_placement
set counts_design [count_cells]

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
set counts_timing [count_cells]

# REPORTS
estimate_parasitics -placement
write_cell_steps $stage_dir [dict create global $counts_global design $counts_design timing $counts_timing]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $stage_dir/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt

# CHECKPOINT
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog $stage_dir/irl_pipe.v
