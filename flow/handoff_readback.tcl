set handoff $::env(HANDOFF_DIR)
set level $::env(LEVEL)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set report [open $::env(REPORT) w]

# KIT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}

# BLOCKS
foreach block {irl_pipe irl_top} {
  read_lef $handoff/$block/$block.lef
  puts $report "read $block/$block.lef"
}

# LIBERTY
# Every corner of the kit and of both blocks, so that each view is read.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach flavor {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  foreach block {irl_pipe irl_top} {
    read_liberty -corner $corner $handoff/$block/${block}_$corner.lib
    puts $report "read $block/${block}_$corner.lib"
  }
}

# NETLIST AND PARASITICS
read_verilog $handoff/$level/$level.v
link_design $level
puts $report "linked $level/$level.v: [llength [get_cells *]] instances"
read_spef $handoff/$level/$level.spef
puts $report "read $level/$level.spef"

# CONSTRAINTS
read_sdc $handoff/$level/sdc/$mode.sdc
puts $report "read $level/sdc/$mode.sdc"

# SLACK
# Setup at SS and TT, hold at FF and TT. A mode with no timed path would read as a huge slack, so it
# fails.
set checks {max SS max TT min FF min TT}
foreach {side corner} $checks {
  if {abs([worst_slack -$side -corner $corner]) > 1e6} {
    error "readback: no $side path timed at $corner in $mode"
  }
}
puts $report [format "readback %s %s: setup %.1f ps at SS, %.1f ps at TT, hold %.1f ps at FF, %.1f ps at TT, setup TNS %.1f ps" \
  $level $mode [worst_slack -max -corner SS] [worst_slack -max -corner TT] [worst_slack -min -corner FF] \
  [worst_slack -min -corner TT] [total_negative_slack -max -corner SS]]
close $report
foreach {side corner} $checks {
  report_checks -corner $corner -path_delay $side -format end -group_path_count 5
}
puts "readback: [exec tail -n 1 $::env(REPORT)]"
