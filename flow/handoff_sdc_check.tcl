# COMMANDS
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense set_ideal_network
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_logic_zero set_logic_one set_logic_dc set_disable_timing set_timing_derate
  set_load set_driving_cell set_input_transition set_max_transition set_max_capacitance set_max_fanout
  set_fanout_load set_port_fanout_number set_min_pulse_width set_clock_gating_check set_data_check
  set_max_time_borrow set_operating_conditions set_wire_load_model set_wire_load_mode group_path
}
set object_queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers list
}

set findings 0
proc finding {text} {
  global findings file_name line_number
  puts "$file_name:$line_number: $text"
  incr findings
}

proc outside_path {word} {
  expr {[regexp {^(/|~)} $word] || [regexp {(^|/)\.\.(/|$)} $word]}
}

proc sdc_command {name args} {
  global sdc_commands object_queries
  if {$name eq "source"} {
    finding "sources another file: [join $args]"
    return ""
  }
  foreach word [list $name {*}$args] {
    if {[outside_path $word]} {
      finding "path outside the hand-off folder: $word"
    }
  }
  if {$name in $object_queries} {
    return [list object $name]
  }
  if {$name ni $sdc_commands} {
    finding "not a plain SDC command: $name"
  }
  return ""
}

# CHECK EACH FILE
if {[llength $argv] == 0} {
  puts "handoff sdc check: no files given"
  exit 1
}
set commands 0
foreach file_name $argv {
  set line_number 0
  if {![file isfile $file_name]} {
    finding "missing"
    continue
  }

  # The file runs command by command in an interpreter with every command hidden, so a variable
  # that the file does not set fails to read, and each command with its words comes to sdc_command.
  set checker [interp create]
  foreach command [$checker eval {info commands}] {
    $checker hide $command
  }
  interp alias $checker unknown {} sdc_command

  set channel [open $file_name]
  set text ""
  set first_line 1
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {$text eq ""} {
      set first_line $number
    }
    append text $line "\n"
    if {![info complete $text]} continue
    set line_number $first_line
    if {[regexp {^\s*#} $text]} {
      foreach word [regexp -all -inline {\S+} $text] {
        if {[outside_path $word]} {
          finding "path outside the hand-off folder in a comment: $word"
        }
      }
    } elseif {[string trim $text] ne ""} {
      incr commands
      if {[catch {$checker eval $text} message]} {
        if {[regexp {^can't read "([^"]+)"} $message -> variable]} {
          finding "unresolved variable \$$variable"
        } else {
          finding "cannot be read: $message"
        }
      }
    }
    set text ""
  }
  close $channel
  if {$text ne ""} {
    set line_number $first_line
    finding "command not closed at the end of the file"
  }
  interp delete $checker
}

puts "handoff sdc check: [llength $argv] files, $commands commands, $findings findings"
exit [expr {$findings > 0}]
