# Clock arrivals of the registers that the port budgets count: rising on the clock, macros and clock
# gates aside, midway between early and late, at one corner.
proc register_arrivals {clock corner} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend arrivals [mid_rise $pin $clock $corner]
  }
  return $arrivals
}

proc mid_rise {pin clock corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] in '$text'"
  }
  expr {($early + $late) / 2}
}
