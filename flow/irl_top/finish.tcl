source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/irl_top/partition_views.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells carry M1 shapes that could break spacing to the wires routed beside them.
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

# TAPS IN EVERY ROW
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr taps_by_row [lindex [$inst getLocation] 1]
  }
}
set untapped {}
foreach row [$block getRows] {
  if {![dict exists $taps_by_row [lindex [$row getOrigin] 1]]} {
    lappend untapped [$row getName]
  }
}
if {[llength $untapped] > 0} {
  error "finish: [llength $untapped] rows hold no tap, the first [lindex $untapped 0]"
}

# EMPTY SITES
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy]}]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set free_area [expr {$free_area - double([$box dx]) * [$box dy]}]
  }
}
if {$free_area > 0} {
  error "finish: [format %.3f [expr {$free_area / [$block getDbUnitsPerMicron] ** 2}]] um2 of rows are left unfilled"
}

# SCAN CHAINS
# Each top chain is traced from its scan input through the flops' scan pins and the lockup latch to
# its scan output. Buffers, delay cells and inverters that repair put on the way, and the gate of the
# scan output, are passed through.
proc chain_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
        lappend loads $iterm
      } elseif {[regexp {^(BUF|HB|INV)} $master] || [string match scan_out_gate_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads $bterm
      }
    }
  }
  return $loads
}

set chained 0
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$first_scan_port + $chain}]
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  while 1 {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      error "finish: scan chain $chain goes on to [llength $loads] loads after $length flops"
    }
    set load [lindex $loads 0]
    if {[$load getTypeName] eq "dbBTerm"} break
    set inst [$load getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
    } else {
      set net [[$inst findITerm QN] getNet]
      incr length
    }
  }
  if {[$load getName] ne "scan_out\[$port\]"} {
    error "finish: scan chain $chain ends at [$load getName]"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDFH*]]
if {$chained != $scan_flops} {
  error "finish: the chains hold $chained of $scan_flops scan flops"
}
puts "finish: scan chains of [lsort -unique $lengths] flops hold all $scan_flops scan flops"

# FINAL VIEWS
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
write_verilog -remove_cells {FILLER*} $stage_dir/irl_top.v
write_sdc $stage_dir/irl_top.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/irl_top.spef
read_spef $stage_dir/irl_top.spef
puts [format "finish: extracted, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_design_area
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded > $stage_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded > $stage_dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.rpt
