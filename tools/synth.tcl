set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only, RVT first so that it sets the units and is the default flavor.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Weak and odd-size cells are barred as in the platform. DFFHQx4 has no scan twin, negative-edge
# flops and latches have no place in this RTL, and scan cells and clock gates come in by layout.
# DFFASRHQN stays allowed for the TAP and the reset synchronisers, the only asynchronous resets.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*}
set gate {}
if {[info exists ::env(SYNTH_CLOCK_GATE)] && $::env(SYNTH_CLOCK_GATE) ne ""} {
  set gate $::env(SYNTH_CLOCK_GATE)
}
foreach flavor {R L SL} {
  foreach cell [get_lib_cells -quiet ICG*_ASAP7_75t_$flavor] {
    if {[get_property $cell name] ne $gate} {
      set_dont_use [get_property $cell name]
    }
  }
}

# REGISTERS
# Registers keep their names and stored polarity, so that the RTL check and the scan swap can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATES
# Enables of the RTL become clock gates, each for at least SYNTH_CLOCK_GATE_BITS register bits. The
# scan swap ties every gate's test enable to scan_en after the floorplan.
if {$gate ne ""} {
  set_clock_gating -cells $gate -min_bits $::env(SYNTH_CLOCK_GATE_BITS) -max_bits $::env(SYNTH_CLOCK_GATE_MAX_BITS)
}

# DESIGN
# Modules that the named sources lack are found by name in the library folder, if one is given.
set library {}
if {[info exists ::env(SYNTH_LIBRARY_DIR)]} {
  set library [list -library_dir $::env(SYNTH_LIBRARY_DIR)]
}
read_rtl -top $top {*}$library {*}$::env(SYNTH_SOURCES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# THRESHOLD SHARE
# Cells by flavor from the netlist itself, since the SLVT share is a limit of the specification.
set counts [dict create R 0 L 0 SL 0 macro 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} {
    dict incr counts $flavor
  } else {
    dict incr counts macro
  }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set report [open $out/flavors.rpt w]
puts $report [format "%-6s %8s %7s" flavor cells share]
foreach flavor {R L SL} {
  set count [dict get $counts $flavor]
  puts $report [format "%-6s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($logic, 1)}]]
}
puts $report [format "%-6s %8d" macro [dict get $counts macro]]
close $report
set slvt_share [expr {100.0 * [dict get $counts SL] / max($logic, 1)}]
if {$slvt_share > 32.0} {
  error [format "SLVT takes %.1f%% of the cells, over the 32%% limit" $slvt_share]
}
