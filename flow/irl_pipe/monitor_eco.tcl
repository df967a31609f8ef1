source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
source $::env(FLOW_DIR)/metal_eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::eco_spares [eco_clusters]

# TAPS
# Registers hold their true value and drive it inverted on QN.
for {set bit 0} {$bit < 12} {incr bit} {
  set address_n($bit) [eco_net_of [eco_register "cfg_address_q\[$bit\]"] QN]
}
set valid_n [eco_net_of [eco_register cfg_valid_q] QN]
set write_n [eco_net_of [eco_register cfg_write_q] QN]
set data0_n [eco_net_of [eco_register "cfg_data_q\[0\]"] QN]
set stage12_n [eco_net_of [eco_register "u_verdict.valid_q\[12\]"] QN]

set allow_reg [eco_register u_verdict.verdict_allow]
set error_reg [eco_register u_regs.response_error]
set data_reg [eco_register "u_regs.response_data\[0\]"]
set allow_old [eco_net_of $allow_reg D]
set error_old [eco_net_of $error_reg D]
set data_old [eco_net_of $data_reg D]

# Nets of the core reset, high out of reset, from the reset register through its buffers and inverters.
proc reset_nets {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net high
    if {$high} { lappend found $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|HB|INV)} $master]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      lappend queue [list [$output getNet] [expr {[string match INV* $master] ? !$high : $high}]]
    }
  }
  return $found
}
set reset_high [reset_nets [eco_net_of [eco_register reset_n] QN]]

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "eco: [$net getName] has no driver"
}

proc nearest_net {nets x y} {
  set best {}
  set best_distance inf
  foreach net $nets {
    lassign [driver_location $net] nx ny
    set distance [expr {hypot($nx - $x, $ny - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# PLACES
# The decode, the register and the response terms sit by the request and response registers, and
# the verdict term by the verdict register.
set anchors [list [eco_register cfg_valid_q] [eco_register cfg_write_q] [eco_register "cfg_data_q\[0\]"] $error_reg $data_reg]
for {set bit 0} {$bit < 12} {incr bit} {
  lappend anchors [eco_register "cfg_address_q\[$bit\]"]
}
set sum_x 0
set sum_y 0
foreach inst $anchors {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set request_x [expr {$sum_x / [llength $anchors]}]
set request_y [expr {$sum_y / [llength $anchors]}]
lassign [$allow_reg getLocation] verdict_x verdict_y
set reset_request [nearest_net $reset_high $request_x $request_y]
set reset_verdict [nearest_net $reset_high $verdict_x $verdict_y]

# PATCH
# Name, kind, place, and inputs in function order. VERDICT_CONTROL is offset 0x005. The old read
# data term ends in a two-input NOR, whose inputs now feed a spare OAI22 that adds the monitor bit
# in the same stage, so that the read path gains no gate. The NOR is left with its output open.
foreach iterm [$data_old getITerms] {
  if {[$iterm isOutputSignal]} { set data_nor [$iterm getInst] }
}
if {![string match NOR2* [[$data_nor getMaster] getName]]} {
  error "eco: the read data bit 0 comes from [[$data_nor getMaster] getName], not a two-input NOR"
}
set data_terms [list [eco_net_of $data_nor A] [eco_net_of $data_nor B]]
lassign [$data_reg getLocation] data_x data_y
lassign [$error_reg getLocation] error_x error_y

set nets [dict create]
foreach name {g1 g2 g3 g4 g5 g6 g7 g8 g5_n h1 h2 control valid valid_write write_hit_n write_hit hit_n hit data0 monitor
              data0_reset_n monitor_reset_n monitor_d monitor_n read_hit_n read_term read_term_n data_d error_old_n error_d
              verdict_term allow_d_n allow_d} {
  dict set nets $name [eco_new_net eco_monitor_$name]
}
proc n {name} { return [dict get $::nets $name] }

set gates [list \
  g1              nand2  request [list $address_n(1) $address_n(3)] \
  g2              nand2  request [list $address_n(4) $address_n(5)] \
  g3              nand2  request [list $address_n(6) $address_n(7)] \
  g4              nand2  request [list $address_n(8) $address_n(9)] \
  g5              nand2  request [list $address_n(10) $address_n(11)] \
  g6              nor2   request [list $address_n(0) $address_n(2)] \
  g7              nor2   request [list [n g1] [n g2]] \
  g8              nor2   request [list [n g3] [n g4]] \
  g5_n            inv    request [list [n g5]] \
  h1              nand2  request [list [n g7] [n g8]] \
  h2              nand2  request [list [n g5_n] [n g6]] \
  control         nor2   request [list [n h1] [n h2]] \
  valid           inv    request [list $valid_n] \
  valid_write     nor2   request [list $valid_n $write_n] \
  write_hit_n     nand2  request [list [n control] [n valid_write]] \
  write_hit       inv    request [list [n write_hit_n]] \
  hit_n           nand2  request [list [n control] [n valid]] \
  hit             inv    request [list [n hit_n]] \
  data0           inv    request [list $data0_n] \
  monitor         inv    request [list [n monitor_n]] \
  data0_reset_n   nand2  request [list [n data0] $reset_request] \
  monitor_reset_n nand2  request [list [n monitor] $reset_request] \
  monitor_d       aoi22! request [list [n write_hit] [n data0_reset_n] [n write_hit_n] [n monitor_reset_n]] \
  monitor_n       dff    request [list [n monitor_d]] \
  read_hit_n      nand2  request [list [n hit] $write_n] \
  read_term       nor2   request [list [n read_hit_n] [n monitor_n]] \
  read_term_n     nand2  data    [list [n read_term] $reset_request] \
  data_d          oai22! data    [list {*}$data_terms [n read_term_n]] \
  error_old_n     inv!   error   [list $error_old] \
  error_d         nor2!  error   [list [n error_old_n] [n hit]] \
  verdict_term    nor2!  verdict [list [n monitor_n] $stage12_n] \
  allow_d_n       aoi22! verdict [list [n verdict_term] $reset_verdict $allow_old $allow_old] \
  allow_d         inv!   verdict [list [n allow_d_n]] \
]
# Gates that take their own kind only are placed first, before stand-ins use up their spares.
foreach pass {exact any} {
  foreach {name kind place inputs} $gates {
    if {($pass eq "exact") != ([string index $kind end] eq "!")} continue
    set inst [eco_gate $name $kind [set ${place}_x] [set ${place}_y] [n $name] $inputs]
    if {$name eq "monitor_n"} { set monitor_reg $inst }
  }
}
eco_connect $allow_reg D [n allow_d]
eco_connect $error_reg D [n error_d]
eco_connect $data_reg D [n data_d]
[eco_iterm $data_nor Y] disconnect
dict unset ::eco_changed [$data_old getName]
odb::dbNet_destroy $data_old

# SCAN
# The monitor register joins the chain link nearest to it: the next flop's scan input moves to the
# monitor register's output, and the monitor register takes the old link and that flop's enable.
lassign [$monitor_reg getLocation] monitor_x monitor_y
set best {}
set best_distance inf
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set link [[$inst findITerm SI] getNet]
  if {$link eq "NULL"} continue
  set driver {}
  foreach iterm [$link getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq {} || ![string match SDFH* [[$driver getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $monitor_x, $y - $monitor_y)}]
  if {$distance < $best_distance} {
    set best $inst
    set best_distance $distance
  }
}
set link [eco_net_of $best SI]
set enable [eco_net_of $best SE]
eco_connect $monitor_reg SI $link
eco_connect $monitor_reg SE $enable
eco_connect $best SI [n monitor_n]
puts [format "eco: monitor register %s joins the chain before %s, %.1f um away" [$monitor_reg getName] [$best getName] \
  [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

# ROUTE
eco_route $stage_dir

# CHECKS
check_placement -verbose
eco_check_chains $block 0 $scan_chains 0.05
eco_write_used $stage_dir/spares_used.rpt
puts "eco: [dict size $::eco_used] spares used, [dict size $nets] nets added"

# CHECKPOINT
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
write_verilog -remove_cells {FILLER*} $stage_dir/irl_pipe.v
puts "eco: [router_markers $stage_dir/route_drc.rpt] router markers, [router_markers $stage_dir/check_drc.rpt] check markers"
