set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef]] {
  read_lef $lef
}
foreach macro {fakeregfile_128x64 fakeram7_64x28} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(DEF)

# Supply straps would hide the cells at this size.
save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $::env(IMAGE)
