# PLATFORM
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeregfile_128x64 fakeram7_64x28}
set flavors {RVT LVT SLVT}
