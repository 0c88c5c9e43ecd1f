# ============================================================================
# edit.tcl : functional patch applied to the starting database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_start.odb eco_1_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# Fill and fences
# The fill goes back after routing. The fences guided the first global
# placement only, and the legalizer would keep new cells out of them.
remove_fillers
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "edit.tcl: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "edit.tcl: no net $name"
  }
  return $net
}

set added   {}
set removed 0
set renamed 0
set touched {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "edit.tcl: no master $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend added $name
    }
    connect {
      lassign $fields - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "edit.tcl: no pin $name/$pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    connect_port {
      lassign $fields - name net_name
      set bterm [$block findBTerm $name]
      dict set touched [[$bterm getNet] getName] 1
      $bterm disconnect
      $bterm connect [find_net $net_name]
      dict set touched $net_name 1
    }
    remove {
      set inst [find_inst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    rename {
      [find_inst [lindex $fields 1]] rename [lindex $fields 2]
      incr renamed
    }
    default {
      error "edit.tcl: unknown patch line '$line'"
    }
  }
}
close $patch

# Touched nets lose their wires, so that the route stage routes them
# again, and are listed for the repair stage. Nets left without pins go.
set rerouted 0
set touched_file [open $::env(RESULTS_DIR)/eco_3_touched.txt w]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $touched_file $name
  incr rerouted
}
close $touched_file

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Only the new cells move. Every other cell is locked while they are
# legalized.
source $::env(UOP_ROOT)/flow/legalize_wrap.tcl
set new_cells [dict create {*}[concat {*}[lmap name $added {list $name 1}]]]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 1]
  }
}
check_placement -verbose
global_connect

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco edit: [llength $added] cells added, $moved moved, $removed removed, $renamed renamed, $rerouted nets to route"

orfs_write_db $::env(RESULTS_DIR)/eco_3_edit.odb
