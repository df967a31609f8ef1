set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

# UNIT COLOURS
# Registers keep their unit's name. Highlight groups 0 to 6 are green, yellow, cyan, red, magenta,
# blue and purple.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set units {u_agg 0 u_regs 1 u_ring_bridge 2 u_tap 3 u_mbist_seq 4 clock 5 port_buffer 6 input 6 output 6}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  foreach {prefix group} $units {
    if {[string match "${prefix}*" $name]} {
      gui::highlight_inst $name $group
      break
    }
  }
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 600 \
  $::env(IMAGE)
exit
