source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
read_db $::env(START_DB)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# The top draws no M5 or M6 straps. Over a partition those layers are its own, and in the
# channels they stay free for the wiring to the partition pins, so the rails join M7
# directly through stacked vias.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [expr {$m7_pitch / 4}] -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {($m8_pitch / 2 - $m8_width) / 2}] -spacing [expr {$m8_pitch / 2 - $m8_width}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -offset [expr {($m9_pitch / 2 - $m9_width) / 2}] -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $upper_cut_pitch

# PARTITION PINS
# Each partition's M6 supply pins meet the M7 straps that cross it.
define_pdn_grid -name partitions -macro -cells irl_pipe -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $partition_cut_pitch

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
