source $::env(FLOW_DIR)/common.tcl
set report_file $::env(REPORT)
set failures {}

read_db $::env(START_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS THAT MATCH NOTHING
# The reader only warns about a name that matches nothing, so its messages are captured and searched.
sta::redirect_string_begin
read_constraints $::env(SDC_FILE)
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
set setup_file $report_file.setup
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops \
  -generated_clocks > $setup_file
set channel [open $setup_file]
foreach line [split [read $channel] "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "timing: $line"
  }
}
close $channel

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid and clear of each other.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macro: [$first getName] overlaps [$second getName]"
    }
  }
}

# SUPPLIES
# Every supply pin is on a net, and each supply net is one connected grid.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend failures "supply: [$net getName]: $message"
    }
  }
}

# VERDICT
set channel [open $report_file w]
foreach failure $failures {
  puts $channel $failure
}
puts $channel "[llength $failures] failures"
close $channel
if {[llength $failures] > 0} {
  puts [join [lrange $failures 0 19] "\n"]
  error "[llength $failures] gate check failures, see $report_file"
}
