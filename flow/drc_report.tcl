# ============================================================================
# drc_report.tcl : nets in the router checker's markers
# ============================================================================

# The checker works in tiles of 7 global-route cells and clips the wires
# at each tile's edge widened by about 4 um; a clipped wire has a false line
# end there, and the checker reports false markers along those lines. On
# run 16's route, which the router had ended at 0 violations, a check with
# the database's own grid (3.99 um tiles) read 796 markers, one with 17 um
# tiles 86 and one with 13 um tiles 286, each set on lines of its own grid,
# and no marker was in both of the last two. After the ECO stages the two
# shared 33 markers at 17 places, 6 of which the first test of the repair
# (leave a marker within 50 nm of a 3.99 um tile edge) had left as false.
# So the repair checks twice, with the tiles in drc_check_tiles (um), and
# takes as real only the markers that both checks report at the same place
# (drc_common_markers).
set drc_check_tiles {17 13}

# Markers of a checker report, each a dict of type, srcs, layer and bbox. A
# report line of no known form stops the stage.
proc drc_read_markers {report tag} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set markers {}
  set marker {}
  foreach line $lines {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[dict size $marker] > 0} {
        lappend markers $marker
      }
      set marker [dict create type $type srcs {} layer "" bbox ""]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> srcs] && [dict size $marker] > 0} {
      dict set marker srcs [string trim $srcs]
    } elseif {[regexp {^\s+bbox = (\(.*\) - \(.*\)) on Layer (\S+)$} $line -> bbox layer]
              && [dict size $marker] > 0} {
      dict set marker bbox $bbox
      dict set marker layer $layer
    } elseif {[string trim $line] ne ""} {
      error "$tag: unread line in $report: $line"
    }
  }
  if {[dict size $marker] > 0} {
    lappend markers $marker
  }
  return $markers
}

proc drc_marker_key {marker} {
  return "[dict get $marker type] on [dict get $marker layer] at [dict get $marker bbox]"
}

# The markers of the first list that the second holds at the same place
proc drc_common_markers {first second} {
  set keys {}
  foreach marker $second {
    dict set keys [drc_marker_key $marker] 1
  }
  set common {}
  foreach marker $first {
    if {[dict exists $keys [drc_marker_key $marker]]} {
      lappend common $marker
    }
  }
  return $common
}

# A report in the checker's own form
proc drc_write_markers {markers path} {
  set file [open $path w]
  foreach marker $markers {
    puts $file "violation type: [dict get $marker type]"
    puts $file "\tsrcs: [dict get $marker srcs]"
    puts $file "\tbbox = [dict get $marker bbox] on Layer [dict get $marker layer]"
  }
  close $file
}

# Nets of the markers in a report. A marker found for the first time gives
# its routed signal nets that are neither special nor clocks, or its
# routed clock nets where it has no such net: run 15's resumed route held
# 61 markers on clock nets alone, which no other net can clear. Routing a
# clock net again moves the insertion delay of its flops a little, and the
# timing check after the repair times it.
# The repair holds every other wire, and the router does not judge every
# rule between its own wire and a held one, so a marker that outlives the
# routing of its nets gets wider repairs: found by a second check, all its
# routed nets, clocks too (on run 16, 4 of the 11 places that outlived the
# first cycle had a held clock wire as the other source); found by a
# third, also the signal nets of the standard cells within
# drc_neighbour_um of it (drc_neighbour_nets; the markers' boxes are set
# in widen_var, a list {x0 y0 x1 y1} in um each), so that the wires around
# it can move. A marker found by four checks is left, to the sign-off.
# Each wider step routes more nets, and each routed net can meet a held
# wire: on run 17, a step that routed 86 neighbours for 2 markers cleared
# them, and the next check read 59 markers away from the tile edges,
# against 33 in run 16 without it. seen_file keeps the key of each marker
# of the previous check with the number of checks that found it.
set drc_neighbour_um 1.0

# Routed nets of a marker's sources. With clocks 0, clock nets are left
# out of the result and set in clocks_var.
proc drc_source_nets {block marker tag clocks {clocks_var ""}} {
  if {$clocks_var ne ""} {
    upvar 1 $clocks_var clock_nets
  }
  set clock_nets {}
  set names {}
  # Net names keep their escapes, so the sources are split at blanks and
  # not read as a Tcl list.
  foreach src [regexp -all -inline {\S+} [dict get $marker srcs]] {
    if {![regexp {^net:(.+)$} $src -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "$tag: net $name of a marker not found"
    }
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    if {!$clocks && [$net getSigType] eq "CLOCK"} {
      lappend clock_nets $name
      continue
    }
    lappend names $name
  }
  return $names
}

proc drc_marker_nets {block report tag {seen_file ""} {widen_var ""}} {
  if {$widen_var ne ""} {
    upvar 1 $widen_var widen
  }
  set widen {}
  set seen {}
  if {$seen_file ne "" && [file exists $seen_file]} {
    set file [open $seen_file]
    foreach line [split [read $file] "\n"] {
      if {$line eq ""} {
        continue
      }
      if {![regexp {^([0-9]+)\t(.+)$} $line -> count key]} {
        error "$tag: unread line in $seen_file: $line"
      }
      dict set seen $key $count
    }
    close $file
  }
  set markers [drc_read_markers $report $tag]
  set counts {}
  set names {}
  set keys [dict create]
  set steps {0 0 0 0}
  foreach marker $markers {
    dict incr counts "[dict get $marker type] on [dict get $marker layer]"
    set key [drc_marker_key $marker]
    set found [expr {[dict exists $seen $key] ? [dict get $seen $key] + 1 : 1}]
    if {![dict exists $keys $key] || [dict get $keys $key] < $found} {
      dict set keys $key $found
    }
    set step [expr {min($found, 4) - 1}]
    lset steps $step [expr {[lindex $steps $step] + 1}]
    set where "$key, sources [dict get $marker srcs]"
    if {$found >= 4} {
      puts "$tag: left, found by $found checks: $where"
      continue
    }
    if {$found >= 2} {
      puts "$tag: found by $found checks, routed with its clock nets[expr {$found == 3 ? { and its neighbours' nets} : {}}]: $where"
      foreach name [drc_source_nets $block $marker $tag 1] {
        dict set names $name 1
      }
      if {$found == 3} {
        lappend widen [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} [dict get $marker bbox]]
      }
      continue
    }
    set signal [drc_source_nets $block $marker $tag 0 clocks]
    if {[llength $signal] > 0} {
      foreach name $signal {
        dict set names $name 1
      }
    } elseif {[llength $clocks] > 0} {
      puts "$tag: clock nets routed again at $where"
      foreach name $clocks {
        dict set names $name 1
      }
    } else {
      puts "$tag: no net to route again at $where"
    }
  }
  lassign $steps first second third left
  puts "$tag: [llength $markers] markers: $first new, $second found by two checks, $third by three, $left left"
  dict for {key count} $counts {
    puts "$tag:   $count $key"
  }
  if {$seen_file ne ""} {
    set file [open $seen_file w]
    dict for {key found} $keys {
      puts $file "$found\t$key"
    }
    close $file
  }
  puts "$tag: [dict size $names] nets in them to route again"
  return [dict keys $names]
}

# Signal nets, clocks left out, of the standard cells whose outline comes
# within radius (um) of one of the boxes. Macros are left out: their
# outline holds every marker above them.
proc drc_neighbour_nets {block boxes radius} {
  set names {}
  if {[llength $boxes] == 0} {
    return $names
  }
  set dbu [$block getDbUnitsPerMicron]
  set near {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend near [list [expr {round(($x0 - $radius) * $dbu)}] [expr {round(($y0 - $radius) * $dbu)}] \
                       [expr {round(($x1 + $radius) * $dbu)}] [expr {round(($y1 + $radius) * $dbu)}]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set bbox [$inst getBBox]
    set ix0 [$bbox xMin]
    set iy0 [$bbox yMin]
    set ix1 [$bbox xMax]
    set iy1 [$bbox yMax]
    set hit 0
    foreach box $near {
      lassign $box x0 y0 x1 y1
      if {$ix0 <= $x1 && $ix1 >= $x0 && $iy0 <= $y1 && $iy1 >= $y0} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]
          || [$net getWire] eq "NULL"} {
        continue
      }
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}
