source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
source $::env(FLOW_DIR)/metal_eco.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# REVISION
# Release 1.2: ID revision 0x0002, IDCODE version 0x2. A bit whose value changes hands every load of
# its tie cell's net to the partner's net, which the partner drives with the other value.
set revisions {u_regs.u_revision 16 0x0002 u_tap.u_revision 4 0x2}
set moved 0
foreach {stem width value} $revisions {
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
}

# ROUTE
eco_route $stage_dir

# CHECKS
check_placement -verbose
puts "eco: $moved revision bits moved"

# CHECKPOINT
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
write_verilog -remove_cells {FILLER*} $stage_dir/irl_top.v
puts "eco: [router_markers $stage_dir/route_drc.rpt] router markers, [router_markers $stage_dir/check_drc.rpt] check markers"
