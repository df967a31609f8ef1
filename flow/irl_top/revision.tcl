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

# Each pair is fixed where the first legalisation puts it, side by side.
proc fix_revision_ties {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[\d+\\?\]\.g_(one|zero)\.u_(tie|partner)$} [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr cells
    }
  }
  return $cells
}
