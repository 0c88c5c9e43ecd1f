# ============================================================================
# fence_adopt.tcl : buffers inside a fence join its group
# ============================================================================

# Placement and repair buffers join no group. Those that landed inside a
# fence are added to it, because legalization would otherwise move every one
# of them out of the exclusive region.
set block [ord::get_db_block]

foreach region [$block getRegions] {
  set box     [lindex [$region getBoundaries] 0]
  set group   [lindex [$region getGroups] 0]
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
        [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
      $group addInst $inst
      incr adopted
    }
  }
  puts [format "fence %-12s adopted %5d cells" [$region getName] $adopted]
}
