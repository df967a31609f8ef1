source $::env(FLOW_DIR)/platform.tcl

# CORNERS
# Setup at SS and hold at FF in one session. A view of the block is written with one corner alone.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
} else {
  set corners {SS FF}
}
define_corners {*}$corners

# LIBERTY
# The SRAMs have a typical view only, so every corner reads it and derates it below.
foreach corner $corners {
  foreach flavor $flavors {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# DONT USE
# As in synthesis. Hold repair frees the HB delay cells for itself.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# CONSTRAINTS AND PARASITICS
# Every stage loads its design and then calls this.
proc read_constraints {sdc} {
  read_sdc $sdc
  source $::platform_dir/setRC.tcl

  # The platform's clock wire is too resistive for a tree on M5.
  set_wire_rc -clock -layer M5

  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro $::macro_masters {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# EXTRACTED PARASITICS
# The constraints are read again once the SPEF is in, because the port budgets take their reference
# register from the clock arrivals that the SDC sees when it is read. Read before the SPEF, that
# register came from estimated wires and put the top's setup slack 3 ps on the optimistic side.
proc read_extracted {spef sdc} {
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  read_constraints $sdc
}

# CELL COUNTS
# Cells by kind, for the run records and the size projection.
proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  switch -glob -- $name {
    TAPCELL* { return tap }
    FILLER* - DECAP* { return fill }
    SDF* - DFF* { return flop }
    DLL* - DHL* { return latch }
    TIE* { return tie }
    HB* { return delay }
    BUF* { return buffer }
    INV* { return inverter }
    default { return logic }
  }
}

proc count_cells {} {
  set counts [dict create]
  foreach kind {macro tap flop latch tie buffer delay inverter logic spare} {
    dict set counts $kind 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare
    } else {
      dict incr counts [cell_kind [$inst getMaster]]
    }
  }
  return $counts
}

proc write_counts {file counts} {
  set channel [open $file w]
  set total 0
  dict for {kind count} $counts {
    puts $channel [format "%-10s %7d" $kind $count]
    if {$kind ni {macro tap fill}} { incr total $count }
  }
  puts $channel [format "%-10s %7d" cells $total]
  close $channel
}

# Settings written as dictionaries become command options.
proc dict_options {settings} {
  set options {}
  dict for {name value} $settings {
    lappend options -$name $value
  }
  return $options
}

# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavor, under the same name and on the same
# nets. SDFH has QN only, like the flop it replaces, so function and polarity stay.
proc swap_scan_flops {block flops scan_enable} {
  set db [ord::get_db]
  foreach inst $flops {
    regexp {^DFFHQNx([0-9]+)_(.*)$} [[$inst getMaster] getName] -> drive suffix
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  return [llength $flops]
}

# ROWS AT FINISH
# Rows may be cut round macros, so each piece of a row needs a tap of its own, and every site must
# hold a cell.
proc check_rows {block} {
  set taps_by_row [dict create]
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend taps_by_row $y $x
    }
  }
  set untapped {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    if {[dict exists $taps_by_row [$box yMin]]} {
      foreach x [dict get $taps_by_row [$box yMin]] {
        if {$x >= [$box xMin] && $x < [$box xMax]} {
          set tapped 1
          break
        }
      }
    }
    if {!$tapped} {
      lappend untapped [$row getName]
    }
  }
  if {[llength $untapped] > 0} {
    error "finish: [llength $untapped] rows hold no tap, the first [lindex $untapped 0]"
  }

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
}

# SCAN CHAINS AT FINISH
# Each chain is traced from its scan input through the flops' scan pins and any lockup latch to its
# scan output. Buffers, delay cells and inverters that repair put on the way, and the gate of a
# partition's scan output, are passed through. Repair may swap the gate's two inputs.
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

# Chains run from scan_in[first_port] on. Every scan flop of the block but the spares must be on one.
proc check_scan_chains {block first_port chains} {
  set chained 0
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        set names [lmap load $loads {expr {[$load getTypeName] eq "dbBTerm" ? [$load getName] : [[$load getInst] getName]}}]
        error "finish: scan chain $chain goes on to [llength $loads] loads after $length flops: $names"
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
  set scan_flops 0
  set spare_flops 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {$chained != $scan_flops} {
    error "finish: the chains hold $chained of $scan_flops scan flops"
  }
  puts "finish: scan chains of [lsort -unique $lengths] flops hold all $scan_flops scan flops, and none of $spare_flops spare flops"
}

# ECO ROUTING
# Cells keep their routed places while the repair runs, and only the nets of new, moved or resized
# cells lose their wires, so that the router joins them afresh.
proc lock_placement {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  return $placed
}

proc unwire_changed_nets {block placed} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return [dict size $touched]
}

# ROUTER MARKERS
proc router_markers {report} {
  set channel [open $report]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  return $markers
}

# CELLS BY STEP
# Cells of each kind after each step of a stage, as name and count pairs, and the last count alone.
proc write_cell_steps {stage_dir steps} {
  set names [dict keys $steps]
  set last [dict get $steps [lindex $names end]]
  write_counts $stage_dir/cells.rpt $last
  set report [open $stage_dir/cells_by_step.rpt w]
  puts $report [format "%-10s[string repeat " %9s" [llength $names]]" kind {*}$names]
  foreach kind [dict keys $last] {
    puts $report [format "%-10s[string repeat " %9d" [llength $names]]" $kind \
      {*}[lmap name $names {dict get $steps $name $kind}]]
  }
  close $report
}

# PIN TABLE
# Places every signal pin as a table of scripts/pin_table.py gives it, so that a layout keeps the
# interface of the release that the table was taken from. A signal pin missing from the table, a
# table pin that the block lacks, or other units, is an error.
proc place_pins_from_table {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set table [dict create]
  set units {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {DEF units, (\d+) per um} $line -> units]} continue
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 7} { close $channel; error "pins: $file: unread line: $line" }
    dict set table [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {$units ne [$block getDbUnitsPerMicron]} {
    error "pins: $file is in '$units' units per um, the block in [$block getDbUnitsPerMicron]"
  }
  set placed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $table $name]} { error "pins: $name is not in $file" }
    lassign [dict get $table $name] layer x0 y0 x1 y1 status
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} { error "pins: $file gives $name the unknown layer $layer" }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer $x0 $y0 $x1 $y1
    $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM COVER COVER} $status]
    dict unset table $name
    incr placed
  }
  if {[dict size $table] > 0} {
    error "pins: $file has [dict size $table] pins that the block lacks, such as [lrange [dict keys $table] 0 2]"
  }
  return $placed
}
