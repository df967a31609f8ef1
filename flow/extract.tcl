source $::env(FLOW_DIR)/platform.tcl

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
if {[info exists ::env(PARTITION_LEF)]} {
  read_lef $::env(PARTITION_LEF)
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives the cuts none, which leaves every via out of the extraction. The
# platform's figures are in kilohms.
set tech [ord::get_db_tech]
set rc_settings [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc_settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $rc_settings
if {$vias == 0} {
  error "extract: no via resistance in $platform_dir/setRC.tcl"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
