source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
set stage_dir $::env(STAGE_DIR)
set bumps_dir $::env(BUMPS_DIR)
file mkdir $stage_dir
read_db $::env(START_DB)

# LAYER RESISTANCE
# The kit gives M8 and M9 no resistance, and the solver stops without it.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_ohm_per_um
set_layer_rc -layer M9 -resistance $m9_ohm_per_um

# LOAD
# The study runs before the top is placed, so the load is 1.25 times the flood's power
# spread evenly over the die. Each partition draws its area's share at its own pins, and
# an array of placeholder cells in the top rows draws the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
set total_watts [expr {$ir_scale * ($sram_watts + $logic_watts)}]
set density [expr {$total_watts / $die_area}]

set partitions [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "irl_pipe"} continue
  set inst
}]
set pipe_box [[lindex $partitions 0] getBBox]
set pipe_watts [expr {$density * [$pipe_box getDX] * [$pipe_box getDY] / $dbu / $dbu}]
foreach inst $partitions {
  set_pdnsim_inst_power -inst [$inst getName] -power $pipe_watts
}

set master [[ord::get_db] findMaster $placeholder_master]
set step [expr {round($placeholder_step * $dbu)}]
set placeholders {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x + [$master getWidth] <= [$box xMax]} {incr x $step} {
    set inst [odb::dbInst_create $block $master ir_load_[llength $placeholders]]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus PLACED
    lappend placeholders $inst
  }
}
global_connect
set row_watts [expr {$total_watts - $pipe_watts * [llength $partitions]}]
set cell_watts [expr {$row_watts / [llength $placeholders]}]
foreach inst $placeholders {
  set_pdnsim_inst_power -inst [$inst getName] -power $cell_watts
}

# SOLVE
# Each net is fed only at its bump points, not along all of its M9 straps.
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $bumps_dir/$net.vsrc -voltage_file $stage_dir/$net.voltage.csv \
    -enable_em -em_outfile $stage_dir/$net.current.csv
}

# REPORT
# The worst drop of each net over all instance pins, and the worst at each partition.
set report [open $stage_dir/ir_grid.rpt w]
puts $report [format "load %.1f mW: %.2f mW in each of %d partitions, %.1f mW in %d placeholder cells" \
  [expr {$total_watts * 1e3}] [expr {$pipe_watts * 1e3}] [llength $partitions] [expr {$row_watts * 1e3}] \
  [llength $placeholders]]
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
  set worst {0 none 0 0}
  set pipes [dict create]
  set file [open $stage_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    lassign [split $line ,] name pin layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name $x $y]
    }
    if {[string match u_pipe* $name]} {
      dict set pipes $name $drop
    }
  }
  close $file
  lassign $worst drop name x y
  puts $report [format "%s worst %.2f mV (%.2f%% of %.2f V) at %s (%.1f, %.1f)" $net [expr {$drop * 1e3}] \
    [expr {100 * $drop / $supply_volts}] $supply_volts $name $x $y]
  foreach name [lsort -dictionary [dict keys $pipes]] {
    puts $report [format "%s   %s %.2f mV" $net $name [expr {[dict get $pipes $name] * 1e3}]]
  }
}
close $report
