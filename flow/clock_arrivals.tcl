set flow_dir [file dirname [file normalize [info script]]]
if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
source $flow_dir/platform.tcl
set corner $::env(CORNER)
set stem [file rootname $::env(OUT)]

# LIBRARIES
# One corner a session, so that the pin properties below hold that corner's early and late times.
foreach flavor $flavors {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)

# The SDC sets propagated clocks only once it sees the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)

set out [open $::env(OUT) w]
puts $out "layout\t$corner\t$::env(DEF)\t$::env(SPEF)"

# CLOCK PINS
# Early and late clock arrival at each sink. The lockup latches open on the falling edge, which is
# taken off their times so that every sink reads as latency.
set edge_triggered [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set edge_triggered [get_full_name $pin] 1
}
set fall_time [sta::time_sta_ui [lindex [[lindex [get_clocks clk] 0] waveform] 1]]
set sinks [all_registers -clock_pins]
foreach pin $sinks {
  set name [get_full_name $pin]
  set inst [$pin instance]
  if {[get_property $inst ref_name] in $macro_masters} {
    set kind sram
  } elseif {![dict exists $edge_triggered $name]} {
    set kind latch
  } elseif {[string match spare_* [get_full_name $inst]]} {
    set kind spare
  } else {
    set kind register
  }
  if {$kind eq "latch"} {
    set early [expr {[get_property $pin arrival_min_fall] - $fall_time}]
    set late [expr {[get_property $pin arrival_max_fall] - $fall_time}]
  } else {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
  }
  puts $out [join [list sink $corner $kind $name $early $late] \t]
}

# TIMED PAIRS
# The register clock pins that start a path into each sink's data pins, with constant arcs left out.
set started [clock milliseconds]
set pairs 0
foreach pin $sinks {
  set inst [$pin instance]
  set data {}
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $input] && [get_full_name $input] ne [get_full_name $pin]} { lappend data $input }
  }
  if {$data eq {}} continue
  foreach start [get_fanin -to $data -startpoints_only -flat -trace_arcs enabled] {
    if {[$start is_top_level_port]} continue
    if {![sta::is_clock $start]} continue
    puts $out [join [list pair [get_full_name $start] [get_full_name $pin]] \t]
    incr pairs
  }
}
puts "clock_arrivals: $pairs timed pairs in [expr {([clock milliseconds] - $started) / 1000.0}] s"

# TIMER SKEW
# The timer's own worst pair, with uncertainty and CRPR, SRAMs included.
foreach check {setup hold} {
  set file ${stem}_skew_$check.rpt
  report_clock_skew -$check -digits 4 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {([-0-9.]+) source latency (\S+)} $text -> source source_pin] ||
      ![regexp {([-0-9.]+) target latency (\S+)} $text -> target target_pin] ||
      ![regexp {([-0-9.]+) (setup|hold) skew} $text -> skew]} {
    error "clock_arrivals: no skew in $file"
  }
  puts $out [join [list timer_skew $corner $check $skew $source_pin $source $target_pin $target] \t]
}

# CLOCK NETS
# Pins and pin load of every net of the tree.
set report_file ${stem}_net.rpt
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set pins [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL"} { error "clock_arrivals: the timer has no net [$net getName]" }
  report_net -digits 5 [get_full_name $sta_net] > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  if {![regexp {Pin capacitance: ([0-9.]+)} $text -> cap] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
    error "clock_arrivals: no load for [$net getName]"
  }
  puts $out [join [list clock_net $corner [$net getName] [llength $pins] $cap $wire [join $pins " "]] \t]
}
file delete $report_file
close $out
