source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/irl_top/settings.tcl
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(PARTITION_DIR)/irl_pipe.lef
foreach corner $corners {
  read_liberty -corner $corner $::env(PARTITION_DIR)/irl_pipe_$corner.lib
}
read_verilog $::env(NETLIST)
link_design irl_top
read_constraints $::env(SDC_FILE)

# PARTITIONS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == irl_pipe" *] { get_full_name $cell }]]
if {[llength $partitions] != 8} {
  error "irl_top holds [llength $partitions] irl_pipe instances, not 8"
}
set master [[ord::get_db] findMaster irl_pipe]
set pipe_width [ord::dbu_to_microns [$master getWidth]]
set pipe_height [ord::dbu_to_microns [$master getHeight]]

# DIE
# Partition origins sit on the 0.192 um grid so that their M4 and M6 pins stay on the
# top's tracks. Snapping rounds the channels down, never past their width, and the core
# up to whole rows.
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

set row_pitch [snap_down [expr {$pipe_height + $partition_gap}] $partition_y_grid]
set west_x [snap_down $edge_strip $site_width]
set east_x [expr {$west_x + [snap_up $pipe_width $site_width] + [snap_down $centre_channel $site_width]}]
set die_width [snap_down [expr {$east_x + $pipe_width + $edge_strip}] $site_width]
set south_y [snap_down $south_strip $partition_y_grid]
set pipes_top [expr {$south_y + 3 * $row_pitch + $pipe_height}]
set core_top [expr {$edge_clearance + [snap_up [expr {$pipes_top - $edge_clearance}] $row_height]}]
set die_height [expr {$core_top + $edge_clearance}]

# Rows keep clear of the die edges, so that no stacked supply via stands beside a pin
# and no rail crosses the edge.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_clearance $edge_clearance [expr {$die_width - $edge_clearance}] $core_top] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $pipe_width $pipe_height]

# PARTITION PLACEMENT
# Pipes 0 to 3 run down the west column from the north, 4 to 7 down the east column.
# The east column is mirrored so that every partition's east edge faces the centre.
foreach name $partitions {
  regexp {(\d+)$} $name -> pipe
  set y [expr {$south_y + (3 - $pipe % 4) * $row_pitch}]
  if {$pipe < 4} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation MY -exact
  }
  [$block findInst $name] setPlacementStatus FIRM
}

source $::env(FLOW_DIR)/irl_top/scan_swap.tcl

# UNIT FENCES
# A fence can leave out the cells that meet a single partition pin, so that they stand
# beside their partitions.
proc partition_pins {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "irl_pipe"} {
      incr count
    }
  }
  return $count
}

# The flops have an inverted output only, so a register may reach its partition pin
# through one inverter or buffer. Clock, reset and test nets reach every partition and do
# not count.
proc meets_partition {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[partition_pins $net] == 1} {
      return 1
    }
    foreach other [$net getITerms] {
      set stage [$other getInst]
      if {$stage eq $inst || [llength [$stage getITerms]] > 4} continue
      if {![regexp {^(INV|BUF)} [[$stage getMaster] getName]]} continue
      foreach far [$stage getITerms] {
        set far_net [$far getNet]
        if {$far_net ne "NULL" && $far_net ne $net && [$far_net getSigType] eq "SIGNAL" && [partition_pins $far_net] == 1} {
          return 1
        }
      }
    }
  }
  return 0
}

proc fence {name boxes patterns with_partition_cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * [$block getDbUnitsPerMicron])} }]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  set left_out 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} continue
    foreach pattern $patterns {
      if {![string match $pattern [$inst getName]]} continue
      if {!$with_partition_cells && [meets_partition $inst]} {
        incr left_out
      } else {
        $group addInst $inst
        incr members
      }
      break
    }
  }
  puts "fence $name: $members instances, $left_out left to stand beside the partitions"
}

set channel_left [expr {$west_x + $pipe_width + $row_halo}]
set channel_right [expr {$east_x - $row_halo}]
# The aggregate and its logic take the crossing of the centre channel with the row channel between
# the two middle rows of partitions. The centre channel alone is too narrow for them, and the
# crossing keeps every requester within about half the die height.
set gap_low [expr {$south_y + $row_pitch + $pipe_height + $row_halo}]
set gap_high [expr {$south_y + 2 * $row_pitch - $row_halo}]
set middle [expr {($gap_low + $gap_high) / 2}]
set aggregate_bottom [expr {$middle - $aggregate_span / 2}]
set aggregate_top [expr {$middle + $aggregate_span / 2}]
fence aggregate [list \
  [list $channel_left $aggregate_bottom $channel_right $aggregate_top] \
  [list $west_x $gap_low $channel_left $gap_high] \
  [list $channel_right $gap_low [expr {$east_x + $pipe_width}] $gap_high]] $aggregate_units 1

# ROW STAGES
# The configuration bus, the MBIST bus and the fail flags pass a register stage beside each row of two
# partitions. Row r holds pipes 3-r and 7-r. Its stage is fenced into the channel beside the row's
# pin fields, clear of the aggregate.
set rows [expr {[llength $partitions] / 2}]
foreach name $partitions {
  regexp {(\d+)$} $name -> pipe
  set row [expr {$rows - 1 - $pipe % $rows}]
  foreach iterm [[$block findInst $name] getITerms] {
    if {![regexp {^(cfg|mbist)_} [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set low [expr {double([$box yMin]) / $dbu}]
    set high [expr {double([$box yMax]) / $dbu}]
    if {![info exists field_low($row)] || $low < $field_low($row)} { set field_low($row) $low }
    if {![info exists field_high($row)] || $high > $field_high($row)} { set field_high($row) $high }
  }
}

proc stage_row {name rows} {
  if {![regexp {^([^\\\[]+)\\?\[(\d+)\\?\]\$} $name -> base index]} {
    return -1
  }
  if {[dict exists $::row_registers $base]} {
    return [expr {$index / [dict get $::row_registers $base]}]
  }
  if {[dict exists $::partition_registers $base]} {
    set pipe [expr {$index / [dict get $::partition_registers $base]}]
    return [expr {$rows - 1 - $pipe % $rows}]
  }
  return -1
}

for {set row 0} {$row < $rows} {incr row} {
  set low $field_low($row)
  set high $field_high($row)
  if {$high > $aggregate_bottom && $low < $aggregate_bottom} {
    set high $aggregate_bottom
    set low [expr {min($low, $high - $row_stage_height)}]
  } elseif {$low < $aggregate_top && $high > $aggregate_top} {
    set low $aggregate_top
    set high [expr {max($high, $low + $row_stage_height)}]
  }
  set region [odb::dbRegion_create $block row$row]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($channel_left * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [expr {round($high * $dbu)}]
  set groups($row) [odb::dbGroup_create $region row$row]
  set members($row) 0
  puts [format "fence row%d: %.1f to %.1f um" $row $low $high]
}
foreach inst [$block getInsts] {
  set row [stage_row [$inst getName] $rows]
  if {$row < 0 || [$inst getGroup] ne "NULL"} continue
  $groups($row) addInst $inst
  incr members($row)
}
for {set row 0} {$row < $rows} {incr row} {
  puts "fence row$row: $members($row) instances"
}

fence south [list [list $edge_clearance $edge_clearance [expr {$die_width - $edge_clearance}] \
  [expr {$south_y - $row_halo}]]] $south_units 0

# LOGIC OF EACH FENCE
# Synthesis leaves the gates without their module's name, so a fence takes a gate by where it leads.
# A gate whose fan-out cone ends only on the registers of one fence joins that fence. Gates that also
# reach other registers, partition pins or ports stay free.
proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

proc cone_ends {inst} {
  global cone_memo
  set name [$inst getName]
  if {[info exists cone_memo($name)]} {
    return $cone_memo($name)
  }
  set cone_memo($name) {}
  set ends {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      lappend ends port
    }
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set load [$sink getInst]
      if {[[$load getMaster] isBlock]} {
        lappend ends partition
      } elseif {[is_register $load]} {
        set group [$load getGroup]
        lappend ends [expr {$group eq "NULL" ? "free" : [$group getName]}]
      } else {
        lappend ends {*}[cone_ends $load]
      }
    }
  }
  set cone_memo($name) [lsort -unique $ends]
  return $cone_memo($name)
}

set joined [dict create]
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [is_register $inst]} continue
  set ends [cone_ends $inst]
  if {[llength $ends] != 1 || [lindex $ends 0] in {port partition free}} continue
  [$block findGroup [lindex $ends 0]] addInst $inst
  dict incr joined [lindex $ends 0]
}
dict for {group count} $joined {
  puts "fence $group: $count gates of its own cone"
}

# ROWS AND TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo

# SPARE CELLS
# Six clusters along the centre channel, two of them beside the aggregate, one in each arm of the
# aggregate band and four across the south strip.
source $::env(FLOW_DIR)/spares.tcl
set channel_x [expr {($channel_left + $channel_right) / 2}]
set spare_points [list \
  [list $channel_x [expr {$south_y + $pipe_height / 2}]] \
  [list $channel_x [expr {$south_y + $row_pitch - $partition_gap / 2}]] \
  [list $channel_x [expr {$aggregate_bottom - 4.0}]] \
  [list $channel_x [expr {$aggregate_top + 4.0}]] \
  [list $channel_x [expr {$south_y + 3 * $row_pitch - $partition_gap / 2}]] \
  [list $channel_x [expr {$south_y + 3 * $row_pitch + $pipe_height / 2}]] \
  [list [expr {$west_x + $pipe_width / 2}] $middle] \
  [list [expr {$east_x + $pipe_width / 2}] $middle]]
foreach share {0.125 0.375 0.625 0.875} {
  lappend spare_points [list [expr {$share * $die_width}] [expr {$south_y / 2}]]
}
set spare_clusters [place_spare_clusters $spare_points [[$block findBTerm $clock_port] getNet] {}]
puts "spares: [llength $spare_clusters] clusters"
source $::env(FLOW_DIR)/irl_top/revision.tcl
puts "revision: [hold_revision_ties] tie cells held"

# PINS
# Every pin stands where release 1.1 put it, since the chip's floorplan rests on them: a port that
# meets a partition's outer pin on the die edge at the same height and layer, clk at the middle of
# the south edge under the centre channel, and the south groups in their thirds of that edge.
puts "pins: [place_pins_from_table $pin_table] placed from $pin_table"

# OUTPUTS
write_db $stage_dir/irl_top.odb
write_def $stage_dir/irl_top.def
