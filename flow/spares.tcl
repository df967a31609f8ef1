# SPARE CELL CLUSTERS
# Each cluster is three rows of fixed cells named spare_cNN_KIND_I. Every input is tied through the
# cluster's own tie cells, every output is left open, and the flops take the block clock so that
# the tree reaches them. The layout is the same at both levels.
set spare_mix {
  dff   SDFHx1_ASAP7_75t_R  2 {D low SE low SI low}  {CLK}
  nand2 NAND2x1_ASAP7_75t_R 4 {A high B high}        {}
  nor2  NOR2x1_ASAP7_75t_R  4 {A high B high}        {}
  inv   INVx1_ASAP7_75t_R   4 {A low}                {}
  buf   BUFx2_ASAP7_75t_R   2 {A low}                {}
  aoi22 AOI22x1_ASAP7_75t_R 2 {A1 high A2 high B1 high B2 high} {}
  oai22 OAI22x1_ASAP7_75t_R 2 {A1 low A2 low B1 low B2 low} {}
  xor2  XOR2xp5_ASAP7_75t_R 2 {A low B low}          {}
}
set spare_rows 3
set spare_row_width 3.78               ;# um, the longest row of a cluster

# Row pieces as {y x_low x_high orient}, in DBU.
proc spare_row_pieces {block} {
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend pieces [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return [lsort -integer -index 0 $pieces]
}

# Occupied spans of every placed cell, and of every box to avoid, by row.
proc spare_busy {block row_height avoid} {
  set busy [dict create]
  set boxes $avoid
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set y [expr {$y0 - $y0 % $row_height}]} {$y < $y1} {incr y $row_height} {
      dict lappend busy $y [list $x0 $x1]
    }
  }
  return $busy
}

proc spare_free {busy y x0 x1} {
  if {![dict exists $busy $y]} { return 1 }
  foreach span [dict get $busy $y] {
    lassign $span low high
    if {$x0 < $high && $x1 > $low} { return 0 }
  }
  return 1
}

# The legal spot for a cluster nearest to a point, as {x y orients}, searched on the site grid
# within 40 um.
proc spare_spot {block pieces busy x y width} {
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set by_y [dict create]
  foreach piece $pieces {
    dict lappend by_y [lindex $piece 0] [lrange $piece 1 3]
  }
  set best {}
  set best_distance [expr {40 * $dbu}]
  set bottoms [lsort -integer -index 1 [lmap bottom [dict keys $by_y] {
    list $bottom [expr {abs($bottom + $::spare_rows * $row_height / 2 - $y)}]
  }]]
  foreach entry $bottoms {
    lassign $entry bottom dy
    if {$dy >= $best_distance} break
    set centre_y [expr {$bottom + $::spare_rows * $row_height / 2}]
    foreach piece [dict get $by_y $bottom] {
      lassign $piece low high
      set start [expr {$low + (($x - $width / 2 - $low) / $site_width) * $site_width}]
      for {set step 0} {1} {incr step} {
        set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_width}]
        if {abs($offset) >= $best_distance} break
        set x0 [expr {$start + $offset}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $low || $x1 > $high} continue
        set distance [expr {hypot($x0 + $width / 2 - $x, $centre_y - $y)}]
        if {$distance >= $best_distance} continue
        set legal 1
        set orients {}
        for {set index 0} {$index < $::spare_rows} {incr index} {
          set row_y [expr {$bottom + $index * $row_height}]
          set covered 0
          if {[dict exists $by_y $row_y]} {
            foreach other [dict get $by_y $row_y] {
              lassign $other other_low other_high orient
              if {$other_low <= $x0 && $other_high >= $x1} {
                set covered 1
                lappend orients $orient
                break
              }
            }
          }
          if {!$covered || ![spare_free $busy $row_y $x0 $x1]} {
            set legal 0
            break
          }
        }
        if {$legal} {
          set best [list $x0 $bottom $orients]
          set best_distance $distance
          break
        }
      }
    }
  }
  if {$best eq {}} {
    error [format "spares: no room for a cluster within 40 um of (%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $best
}

proc spare_net {block name} {
  return [odb::dbNet_create $block $name]
}

# Clusters at the given points (um). Returns the boxes of the clusters in DBU.
proc place_spare_clusters {points clock_net avoid} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set width [expr {round($::spare_row_width * $dbu)}]
  set pieces [spare_row_pieces $block]
  set avoid_dbu [lmap box $avoid { lmap value $box { expr {round($value * $dbu)} } }]
  set clusters {}
  set number 0
  foreach point $points {
    lassign $point x y
    set busy [spare_busy $block $row_height $avoid_dbu]
    lassign [spare_spot $block $pieces $busy [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width] x0 y0 orients
    set prefix [format "spare_c%02d" $number]

    # Tie cells first, then the rest in the order of the mix, filling each row from the west.
    set cells [list [list tiehi TIEHIx1_ASAP7_75t_R 0 {} {}] [list tielo TIELOx1_ASAP7_75t_R 0 {} {}]]
    foreach {kind master count inputs clocks} $::spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list $kind $master $index $inputs $clocks]
      }
    }
    set row 0
    set cursor $x0
    set nets [dict create]
    foreach cell $cells {
      lassign $cell kind master_name index inputs clocks
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "spares: no master $master_name" }
      if {$cursor + [$master getWidth] > $x0 + $width} {
        incr row
        set cursor $x0
        if {$row >= $::spare_rows} { error "spares: the mix does not fit $::spare_rows rows of $::spare_row_width um" }
      }
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setOrient [lindex $orients $row]
      $inst setLocation $cursor [expr {$y0 + $row * $row_height}]
      $inst setPlacementStatus FIRM
      set cursor [expr {$cursor + [$master getWidth]}]
      switch -- $kind {
        tiehi {
          set high [spare_net $block ${prefix}_high]
          [$inst findITerm H] connect $high
        }
        tielo {
          set low [spare_net $block ${prefix}_low]
          [$inst findITerm L] connect $low
        }
      }
      foreach {pin level} $inputs {
        [$inst findITerm $pin] connect [expr {$level eq "high" ? $high : $low}]
      }
      foreach pin $clocks {
        [$inst findITerm $pin] connect $clock_net
      }

      # The tree builder stops at a flop under dont_touch, so only the gates and ties get it.
      if {$kind ne "dff"} {
        $inst setDoNotTouch 1
      }
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    lappend clusters [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $::spare_rows * $row_height}]]
    incr number
  }
  return $clusters
}

# The farthest row site from every cluster, as {distance x y} in um, sampled every micron.
proc spare_reach {clusters} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set worst {0 0 0}
  foreach piece [spare_row_pieces $block] {
    lassign $piece y low high
    for {set x $low} {$x <= $high} {incr x $dbu} {
      set nearest 1e12
      foreach box $clusters {
        lassign $box x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - $x, $x - $x1))}]
        set dy [expr {max(0, max($y0 - $y, $y - $y1))}]
        set nearest [expr {min($nearest, hypot($dx, $dy))}]
      }
      if {$nearest > [lindex $worst 0]} {
        set worst [list $nearest $x $y]
      }
    }
  }
  return [lmap value $worst { expr {$value / double($dbu)} }]
}
