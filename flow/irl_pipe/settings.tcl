# FLOORPLAN
# Outline from the first placement, (cell area + SRAM area) / 0.56, on the row and M4 track grids.
set core_width 108.0                   ;# um, 2000 sites
set core_height 105.84                 ;# um, 392 rows, a multiple of 2.16 for the M4 grid
set macro_halo 1.0                     ;# um, rows cut round every SRAM
set pin_keepout 3.0                    ;# um, soft blockage in front of a pin field
set north_lane 14.0                    ;# um, least lane west of each sketch SRAM
set south_lane 14.0                    ;# um, least lane between a table's two SRAMs
set tap_distance 25                    ;# um

# SPARE CELLS
set spare_grid {4 4}                   ;# columns and rows of clusters
set spare_reach 20.0                   ;# um, most from a row site to its nearest cluster

# PINS
# Release 1.1's pins, taken from its final DEF by make pin-tables. The sides and layers are those
# that make floorplan-check holds the table to.
set pin_table $::env(FLOW_DIR)/irl_pipe/pins.txt
set west_pins {desc_* verdict_* scan_in* scan_out*}
set east_pins {agg_* cfg_* mbist_* rst_n scan_en test_mode}
set pin_layers {M4 M6}

# POWER GRID
set rail_width 0.018
# M5 at half the M6 pitch, so that no row runs more than 1.08 um past its last strap of either net.
# At 2.16 um the rows beside the east SRAMs ran 2.1 um past their last VDD strap, and the SRAM clock
# buffers are placed at those row ends.
set m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 2.16 offset 0.5}
set sram_m5_strap {width 0.12 spacing 0.072 pitch 0.54 offset 0.3}

# PLACEMENT
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.60
set setup_margin 20.0                  ;# ps
set port_buffer BUFx2_ASAP7_75t_R
set max_fanout 24                      ;# where the constraints give none, for the scan enable tree

# SCAN
set scan_chains 8
set lockup_latch DLLx1_ASAP7_75t_R
set scan_out_gate AND2x2_ASAP7_75t_R

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set sram_clock_buffer BUFx12f_ASAP7_75t_R
set hold_margin 15                     ;# ps

# PIN COLUMN BLOCKAGES
# Where an M5 track lies on an SRAM pin, the router enters the pin from M5 and pads the M4 landing
# into the supply stripes 48 nm inside the macro. M5 is blocked over the pin columns while routing,
# so every SRAM pin is entered on M4 from the lane. Returns the blockages, which go once routed.
proc block_sram_pin_columns {} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set column_width [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set x0 [$box xMin]
    } else {
      set x0 [expr {[$box xMax] - $column_width}]
    }
    lappend blockages [odb::dbObstruction_create $block $m5 $x0 [$box yMin] [expr {$x0 + $column_width}] [$box yMax]]
  }
  return $blockages
}
