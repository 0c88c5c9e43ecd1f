# ============================================================================
# repair_common.tcl : end of an ECO repair under holds
# ============================================================================

# A cell of the database that the repair resized gets its own master back
# (start_masters: name to master, of every cell before the repair), every
# hold is lifted, and only the new cells are legalized, with every other
# cell locked. Returns the number of cells given their masters back.
proc eco_repair_finish {block start_masters tag} {
  set restored 0
  dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master} {
      puts "$tag: $name back from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr restored
    }
  }
  foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
  }
  foreach net [$block getNets] {
    $net setDoNotTouch 0
  }

  source $::env(UOP_ROOT)/flow/legalize_wrap.tcl
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $restored
}
