# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Block pins on M6, where the top joins the partition.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}[dict_options $m5_strap]
add_pdn_stripe -grid core -layer M6 {*}[dict_options $m6_strap]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# Dense M5 over the SRAMs' horizontal M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 {*}[dict_options $sram_m5_strap]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# BLOCK PINS
# The grid also makes pin shapes where rails and M5 straps meet the die edge. The top joins on M6 only.
foreach net {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $net]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    odb::dbBox_create $bpin {*}$shape
  }
  $bpin setPlacementStatus FIRM
}
