# FENCES FOR NEW CELLS
# Cells that repair or the tree builder add join no fence, and legalisation keeps cells of no fence
# out of the fences' rows. A new cell joins the fence in which it was put, or else the fence of every
# cell that it connects to, so that it stays beside them. Chains of new cells join over several passes.
proc fence_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return NULL
}

proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set group [fence_at $block [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
  for {set pass 0} {$pass < 8} {incr pass} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
      set groups {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getBTerms]] > 0} {
          lappend groups free
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set group [$neighbour getGroup]
          lappend groups [expr {$group eq "NULL" ? "free" : [$group getName]}]
        }
      }
      set groups [lsort -unique $groups]
      if {[llength $groups] == 1 && $groups ne "free"} {
        [$block findGroup $groups] addInst $inst
        incr added
      }
    }
    incr joined $added
    if {$added == 0} break
  }
  return $joined
}
