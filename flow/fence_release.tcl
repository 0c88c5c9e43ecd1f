# ============================================================================
# fence_release.tcl : fences guide global placement only
# ============================================================================

# The legalizer places each fence's cells one by one, and when a single cell
# finds no site it unplaces the whole group and packs it against the corners
# of the fence. That happened in every slice fence of run 10, which put the
# slice logic at both ends of the channels at 90% density and moved the
# cells 14.7 um on average. Global placement has already put each unit in its
# channel, so the fences are removed before legalization.
set block [ord::get_db_block]

foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}

foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
