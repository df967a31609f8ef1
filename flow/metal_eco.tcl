# METAL-ONLY CHANGE
# Procedures for a change made in wires and vias alone on a final database. Cells never move, and
# only the spare cells of flow/spares.tcl take new connections.

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_net_of {inst pin} {
  set net [[eco_iterm $inst $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is not connected" }
  return $net
}

# The one register of the block whose name, with escapes and the synthesis suffix taken off, is
# the given one.
proc eco_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}]
    if {$plain eq $name} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "eco: [llength $found] registers named $name" }
  return [lindex $found 0]
}

# CHANGED NETS
# Every net that gains or loses a pin is routed again, and nothing else.
set ::eco_changed [dict create]

proc eco_touch {net} {
  if {$net ne "NULL"} { dict set ::eco_changed [$net getName] $net }
}

proc eco_connect {inst pin net} {
  set iterm [eco_iterm $inst $pin]
  set old [$iterm getNet]
  if {$old eq $net} return
  eco_touch $old
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  eco_touch $net
  return $net
}

# SPARE GATES
# A gate of the change takes a spare of its own kind in the nearest cluster that has one. Where the
# cluster has none left, a larger spare with inputs tied stands in, before a farther cluster is used.
# A kind ending in ! takes its own kind only, for gates on a path short of margin. Each entry is
# kind, function pins, and pins held at a tie value. The XOR2 spares never stand in, because the
# fast library has no arcs for them.
set ::eco_stand_ins {
  nand2 {{nand2 {A B} {}} {oai22 {A1 B1} {A2 low B2 low}} {aoi22 {A1 A2} {B1 low B2 low}}}
  nor2  {{nor2 {A B} {}} {aoi22 {A1 B1} {A2 high B2 high}} {oai22 {A1 A2} {B1 high B2 high}}}
  inv   {{inv {A} {}} {nand2 {A} {B high}} {nor2 {A} {B low}}}
  aoi22 {{aoi22 {A1 A2 B1 B2} {}}}
  oai22 {{oai22 {A1 A2 B1} {B2 low}}}
  buf   {{buf {A} {}}}
  dff   {{dff {D SI SE} {}}}
}

proc eco_clusters {} {
  set clusters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> number kind index]} continue
    if {$kind in {tiehi tielo}} continue
    set box [$inst getBBox]
    dict lappend clusters $number [list $kind $index $inst]
    dict set ::eco_cluster_box $number [list [$box xMin] [$box yMin]]
  }
  return $clusters
}

# Clusters by distance from a point in DBU.
proc eco_near {x y} {
  set order {}
  dict for {number corner} $::eco_cluster_box {
    lassign $corner cx cy
    lappend order [list $number [expr {hypot($cx - $x, $cy - $y)}]]
  }
  return [lmap entry [lsort -real -index 1 $order] {lindex $entry 0}]
}

set ::eco_used [dict create]
set ::eco_cluster_box [dict create]

proc eco_free {number kind} {
  foreach entry [dict get $::eco_spares $number] {
    lassign $entry spare_kind index inst
    if {$spare_kind eq $kind && ![dict exists $::eco_used [$inst getName]]} { return $inst }
  }
  return {}
}

# Places a gate: kind, output net (or {} for none), input nets in function order, near (x, y).
# Returns the instance.
proc eco_gate {name kind x y output inputs} {
  set options [dict get $::eco_stand_ins [string trimright $kind !]]
  if {[string index $kind end] eq "!"} {
    set options [lrange $options 0 0]
  }
  foreach number [eco_near $x $y] {
    foreach option $options {
      lassign $option spare_kind pins ties
      set inst [eco_free $number $spare_kind]
      if {$inst eq {}} continue
      dict set ::eco_used [$inst getName] [list $name [string trimright $kind !]]
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      foreach pin $pins net $inputs {
        if {$net ne {}} { eco_connect $inst $pin $net }
      }
      foreach {pin value} $ties {
        eco_connect $inst $pin [[ord::get_db_block] findNet [format "spare_c%s_%s" $number $value]]
      }
      if {$output ne {}} {
        set out [expr {$spare_kind eq "dff" ? "QN" : "Y"}]
        eco_connect $inst $out $output
      }
      $inst setDoNotTouch $kept
      return $inst
    }
  }
  error "eco: no spare left for $name ($kind)"
}

# ROUTE
# The changed nets lose their wires and are routed with every other net held as special wiring,
# which the router neither moves nor rips up. The held nets are then made ordinary again.
proc eco_route {stage_dir} {
  set block [ord::get_db_block]
  dict for {name net} $::eco_changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::eco_changed [$net getName]]} continue
    $net setSpecial
    lappend held $net
  }
  puts "eco: [dict size $::eco_changed] nets routed again, [llength $held] held"
  global_route -congestion_report_file $stage_dir/congestion.rpt
  # A level that blocks its SRAM pin columns while routing does so here too.
  set blockages [expr {[llength [info procs block_sram_pin_columns]] ? [block_sram_pin_columns] : {}}]
  detailed_route -output_drc $stage_dir/route_drc.rpt -verbose 1
  foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
  foreach net $held { $net clearSpecial }
  dict for {name net} $::eco_changed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      error "eco: net $name has no wire after routing"
    }
  }
  drt::check_drc -output_file $stage_dir/check_drc.rpt
}

# USED SPARES
proc eco_write_used {file} {
  set channel [open $file w]
  puts $channel [format "%-22s %-8s %-8s %s" spare function kind connections]
  foreach name [lsort [dict keys $::eco_used]] {
    lassign [dict get $::eco_used $name] function kind
    set inst [eco_inst $name]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
    puts $channel [format "%-22s %-8s %-8s %s" $name $function $kind [join $pins " "]]
  }
  close $channel
}

# SCAN CHAINS
# Every scan flop but the unused spares lies on one chain from scan_in[first_port] on, and every
# chain is within the given share of the mean length.
proc eco_check_chains {block first_port chains share} {
  set chained [dict create]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    set length 0
    while 1 {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} { error "eco: scan chain $chain goes on to [llength $loads] loads after $length flops" }
      set load [lindex $loads 0]
      if {[$load getTypeName] eq "dbBTerm"} break
      set inst [$load getInst]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
      } else {
        set net [[$inst findITerm QN] getNet]
        dict set chained [$inst getName] $chain
        incr length
      }
    }
    if {[$load getName] ne "scan_out\[$port\]"} { error "eco: scan chain $chain ends at [$load getName]" }
    lappend lengths $length
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set spare [string match spare_* $name]
    set used [dict exists $::eco_used $name]
    if {(!$spare || $used) && ![dict exists $chained $name]} { error "eco: scan flop $name is on no chain" }
    if {$spare && !$used && [dict exists $chained $name]} { error "eco: unused spare $name is on a chain" }
  }
  set mean [expr {[tcl::mathop::+ {*}$lengths] / double($chains)}]
  set worst [expr {max(abs([tcl::mathfunc::max {*}$lengths] - $mean), abs([tcl::mathfunc::min {*}$lengths] - $mean)) / $mean}]
  puts [format "eco: scan chains of %s flops, %.2f%% at most from the mean of %.1f" $lengths [expr {100 * $worst}] $mean]
  if {$worst > $share} { error "eco: a scan chain is more than [expr {100 * $share}]% from the mean length" }
}

# CHAIN SPLICE
# A spare flop that takes a function joins the chain link nearest to it: the next flop's scan input
# moves to the new register's output, and the new register takes the old link and that flop's
# enable. Returns the flop that now follows it.
proc eco_join_chain {register output_net} {
  set block [ord::get_db_block]
  lassign [$register getLocation] rx ry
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
    set distance [expr {hypot($x - $rx, $y - $ry)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} { error "eco: no chain link near [$register getName]" }
  set link [eco_net_of $best SI]
  set enable [eco_net_of $best SE]
  eco_connect $register SI $link
  eco_connect $register SE $enable
  eco_connect $best SI $output_net
  puts [format "eco: %s joins the chain before %s, %.1f um away" [$register getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  return $best
}

# REVISION
# Sets a revision field of irl_revision instance STEM, WIDTH bits, to VALUE. A bit whose value
# changes hands every load of its tie cell's net to the partner's net, which the partner drives with
# the other value. Returns the number of bits moved.
proc eco_set_revision {stem width value} {
  set block [ord::get_db_block]
  set moved 0
  for {set bit 0} {$bit < $width} {incr bit} {
    set want [expr {($value >> $bit) & 1}]
    set group [expr {[$block findInst "$stem.g_bit\\\[$bit\\\].g_one.u_tie"] ne "NULL" ? "g_one" : "g_zero"}]
    set tie [eco_inst "$stem.g_bit\\\[$bit\\\].$group.u_tie"]
    set partner [eco_inst "$stem.g_bit\\\[$bit\\\].$group.u_partner"]
    set tie_net [[lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set partner_net [[lindex [lmap iterm [$partner getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set value_now [expr {[string match TIEHI* [[$tie getMaster] getName]] ? 1 : 0}]
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      set value_now [expr {!$value_now}]
      set loads [lmap iterm [$partner_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      lassign [list $partner_net $tie_net] tie_net partner_net
    }
    if {$value_now == $want} continue
    $tie_net setDoNotTouch 0
    $partner_net setDoNotTouch 0
    foreach iterm $loads {
      eco_connect [$iterm getInst] [[$iterm getMTerm] getName] $partner_net
    }
    $partner_net setDoNotTouch 1
    puts [format "eco: %s bit %d now %d, %d loads moved from %s to %s" $stem $bit $want [llength $loads] \
      [$tie_net getName] [$partner_net getName]]
    incr moved
  }
  return $moved
}
