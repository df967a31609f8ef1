source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_pipe/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(NETLIST)
link_design irl_pipe
read_constraints $::env(SDC_FILE)

# OUTLINE
# The core fills the die, since the top abuts its channels to the partition edge.
initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# MACRO PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sram {master pattern} {
  set names {}
  foreach cell [get_cells -filter "ref_name == $master" *] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend names [get_full_name $cell]
    }
  }
  set found {}
  foreach name [lsort -dictionary $names] {
    lappend found [[ord::get_db_block] findInst $name]
  }
  return $found
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Macro corners sit on the 0.048 um M4 grid so that their pins lie on tracks.
proc snap {value} {
  return [expr {floor($value / 0.048) * 0.048}]
}

# North band: the sketch rows in index order, each R0 with its pins facing west into its own lane.
# The last one is flush with the east edge.
set sketch_rams [sram fakeregfile_128x64 *u_sketch_row*]
lassign [macro_size [lindex $sketch_rams 0]] ram_width ram_height
set north_pitch [expr {$core_width / [llength $sketch_rams]}]
if {$north_pitch - $ram_width < $north_lane} {
  error "north lanes of [format %.2f [expr {$north_pitch - $ram_width}]] um are under $north_lane um"
}
set index 0
foreach inst $sketch_rams {
  set x [snap [expr {($index + 1) * $north_pitch - $ram_width}]]
  if {$index == [llength $sketch_rams] - 1} {
    set x [expr {$core_width - $ram_width}]
  }
  place_sram $inst $x [expr {$core_height - $ram_height}] R0
  incr index
}

# South band: each table's profile SRAM (mirrored, pins east) and bucket SRAM (pins west) face one
# lane, the source table at the west edge and the destination table flush with the east edge.
set tables {}
foreach table {u_source_table u_destination_table} {
  lappend tables [list [sram fakeram7_64x28 *${table}*] [sram fakeregfile_128x64 *${table}*]]
}
lassign [macro_size [lindex $tables 0 0]] profile_width profile_height
set table_width [expr {$profile_width + $ram_width}]
set south_lane_width [expr {($core_width - 2 * $table_width) / 3.0}]
if {$south_lane_width < $south_lane} {
  error "south lanes of [format %.2f $south_lane_width] um are under $south_lane um"
}
lassign [lindex $tables 0] profile bucket
place_sram $profile 0 0 MY
place_sram $bucket [snap [expr {$profile_width + $south_lane_width}]] 0 R0
lassign [lindex $tables 1] profile bucket
place_sram $bucket [expr {$core_width - $ram_width}] 0 R0
place_sram $profile [snap [expr {$core_width - $table_width - $south_lane_width}]] 0 MY

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# PIN FIELD KEEPOUTS
# A soft blockage in front of each pin field keeps the placer off the SRAM pins, and leaves the
# legalizer and repair free to use it.
foreach inst [concat $sketch_rams {*}$tables] {
  set box [$inst getBBox]
  set depth [expr {round(($macro_halo + $pin_keepout) * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set x0 [expr {[$box xMin] - $depth}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $depth}]
  }
  set keepout [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $keepout setSoft
  lappend pin_fields [lmap value [list $x0 [$box yMin] $x1 [$box yMax]] { expr {$value / double($dbu)} }]
}

# PINS
# Every pin stands where release 1.1 put it, since the chip's floorplan rests on them: the clock at
# the middle of the east edge, one track wire wide, and the others as release 1.1's placer set them
# on the free stretches of the west and east edges.
puts "pins: [place_pins_from_table $pin_table] placed from $pin_table"

# POWER GRID AND SCAN SWAP
source $::env(FLOW_DIR)/irl_pipe/pdn.tcl
source $::env(FLOW_DIR)/irl_pipe/scan_swap.tcl

# SPARE CELLS
# One cluster for each point of a grid over the core, moved to the nearest room clear of the SRAM
# halos and pin fields.
source $::env(FLOW_DIR)/spares.tcl
lassign $spare_grid columns rows
set spare_points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend spare_points [list [expr {($column + 0.5) * $core_width / $columns}] [expr {($row + 0.5) * $core_height / $rows}]]
  }
}
set spare_clusters [place_spare_clusters $spare_points [[$block findBTerm clk] getNet] $pin_fields]
lassign [spare_reach $spare_clusters] reach reach_x reach_y
puts [format "spares: %d clusters, farthest row site %.1f um from one, at (%.1f, %.1f)" [llength $spare_clusters] $reach $reach_x $reach_y]
if {$reach > $spare_reach} {
  error [format "spares: a row site lies %.1f um from the nearest cluster, over %.1f um" $reach $spare_reach]
}

# CHECKPOINT
write_counts $stage_dir/cells.rpt [count_cells]
report_design_area
write_db $stage_dir/irl_pipe.odb
write_def $stage_dir/irl_pipe.def
