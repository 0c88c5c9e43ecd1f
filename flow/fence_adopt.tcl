# ============================================================================
# fence_adopt.tcl : buffers inside a fence join its group
# ============================================================================

# Placement, clock and repair buffers join no group. Those whose center lies
# inside a fence, or in the macro halo beside it, are added to it, because
# legalization would otherwise move them out of the exclusive region. A slice
# fence fills its whole channel, so such a buffer has no free row nearby.
set block [ord::get_db_block]

# The halos beside a fence have no rows either, and the tree builder puts
# BUFx24 cells there. The reach covers a halo and half a BUFx24.
set reach [expr {int(($::env(UOP_MACRO_HALO_UM) + 3) * [$block getDbUnitsPerMicron])}]

foreach region [$block getRegions] {
  set box     [lindex [$region getBoundaries] 0]
  set group   [lindex [$region getGroups] 0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set cell [$inst getBBox]
    set x    [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y    [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach && $y >= [$box yMin] && $y <= [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts [format "fence %-12s adopted %5d cells" [$region getName] $adopted]
}
