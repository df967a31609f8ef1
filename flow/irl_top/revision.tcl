# REVISION TIE PAIRS
# A revision bit's partner goes to the site beside its tie cell, where legalisation then keeps it.
proc pair_revision_ties {} {
  set block [ord::get_db_block]
  set pairs 0
  foreach inst [$block getInsts] {
    if {![regexp {^(.*u_revision\.g_bit\\?\[\d+\\?\]\.g_(one|zero))\.u_tie$} [$inst getName] -> stem]} continue
    set partner [$block findInst $stem.u_partner]
    if {$partner eq "NULL"} { error "revision: $stem has no partner" }
    lassign [$inst getLocation] x y
    $partner setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
    $partner setPlacementStatus PLACED
    incr pairs
  }
  return $pairs
}

proc hold_revision_ties {} {
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.g_(one|zero)\.u_(tie|partner)$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr cells
    }
  }
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.g_(one|zero)\.u_tie$} [[$iterm getInst] getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
  return $cells
}

# After the first legalisation each partner moves to the site beside its tie cell in the tie's row,
# east or else west, and both are fixed there. The next legalisation moves any cell that they cover.
proc fix_revision_ties {} {
  set block [ord::get_db_block]
  set moved 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[regexp {^(.*u_revision\.g_bit\\?\[\d+\\?\]\.g_(one|zero))\.u_tie$} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend ties $inst
    }
  }

  # Every tie cell is fixed first, so that no partner lands on a tie that is not yet fixed.
  foreach inst $ties {
    regexp {^(.*)\.u_tie$} [$inst getName] -> stem
    set partner [$block findInst $stem.u_partner]
    set box [$inst getBBox]
    set width [[$partner getMaster] getWidth]
    set placed 0
    foreach x [list [$box xMax] [expr {[$box xMin] - $width}]] {
      if {[fixed_overlap $block $partner $x [$box yMin] $width [$box dy]]} continue
      if {[lindex [$partner getLocation] 0] != $x || [lindex [$partner getLocation] 1] != [$box yMin]} {
        incr moved
      }
      $partner setOrient [$inst getOrient]
      $partner setLocation $x [$box yMin]
      set placed 1
      break
    }
    if {!$placed} { error "revision: no free site beside [$inst getName]" }
    $inst setPlacementStatus FIRM
    $partner setPlacementStatus FIRM
  }
  return $moved
}

# Whether a fixed cell other than the given one covers the box.
proc fixed_overlap {block self x y width height} {
  foreach other [$block getInsts] {
    if {$other eq $self || [$other getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$other getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      return 1
    }
  }
  return 0
}
