# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_64x28}
set flavors {RVT LVT SLVT}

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
  foreach kind {macro tap flop latch tie buffer delay inverter logic} {
    dict set counts $kind 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [cell_kind [$inst getMaster]]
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
