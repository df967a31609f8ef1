set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# PATCH
# Used spares red, the monitor register magenta, the patch nets and the rerouted nets yellow, other
# spares cyan. The picture covers the box round every used spare with 8 um to spare.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
foreach line [split [read [open $::env(USED)]] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} { lappend used $name }
}
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $used $name] >= 0} {
    gui::highlight_inst $name [expr {[string match *_dff_* $name] ? 4 : 3}]
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  } elseif {[string match spare_* $name]} {
    gui::highlight_inst $name 2
  }
}
foreach line [split [read [open $::env(MASKS)]] \n] {
  if {[regexp {^net (\S+)} $line -> name] && [$block findNet $name] ne "NULL"} { gui::highlight_net $name 1 }
}
set margin [expr {8 * $dbu}]
save_image -area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]] -width 900 $::env(IMAGE)
exit
