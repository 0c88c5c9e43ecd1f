# ============================================================================
# drc_report.tcl : nets in the router checker's markers
# ============================================================================

# Routed signal nets that are neither special nor clocks are returned. A
# marker without such a net gives its routed clock nets instead: run 15's
# resumed route held 61 markers on clock nets alone (41 end-of-line
# keep-out), which no other net can clear. Routing a clock net again moves
# the insertion delay of its flops a little, and the timing check after the
# repair times it.
# A report line of no known form stops the stage.
# A marker that the previous check also found, at the same place, was not
# cleared by routing its nets again. The repair holds every other wire,
# and the router does not judge every rule between its own wire and a
# held one: on run 16, 25 such markers at 11 places outlived the first
# cycle; at 4 of them the other source was a clock wire, which the repair
# had held, and at 7 both sources were signal nets that it had routed
# again together. So a marker found twice gets one wider repair: all its
# routed nets, clocks too, and the signal nets of the standard cells within
# drc_neighbour_um of it (drc_neighbour_nets), so that the wires around it
# can move as well. A marker found three times or more is left, to the
# sign-off. seen_file keeps each marker's key with the number of checks
# that found it.
# With tile set (um), a marker with an edge within 50 nm of a multiple of
# tile is left too. The checker's tiles are 7 global-route cells wide, and
# on run 16's route, which the router had ended at 0 violations, all 796
# markers of the checker lay within 42 nm of their edges. The sign-off's
# routing check leaves such false markers out, and routing their nets
# again, clock nets among them, only moves wires that were right.
proc drc_tile_edge {bbox tile} {
  foreach value [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $bbox] {
    set offset [expr {fmod($value, $tile)}]
    if {$offset <= 0.05 || $tile - $offset <= 0.05} {
      return 1
    }
  }
  return 0
}

set drc_neighbour_um 1.0

# Boxes of the markers that get the wider repair are set in widen_var, one
# list {x0 y0 x1 y1} (um) for each.
proc drc_marker_nets {block report tag {seen_file ""} {tile 0} {widen_var ""}} {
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
  set counts {}
  set names {}
  set keys [dict create]
  set left 0
  set edges 0
  set wider 0
  foreach marker $markers {
    dict incr counts "[dict get $marker type] on [dict get $marker layer]"
    set key "[dict get $marker type] on [dict get $marker layer] at [dict get $marker bbox]"
    set found [expr {[dict exists $seen $key] ? [dict get $seen $key] + 1 : 1}]
    if {![dict exists $keys $key] || [dict get $keys $key] < $found} {
      dict set keys $key $found
    }
    if {$tile > 0 && [drc_tile_edge [dict get $marker bbox] $tile]} {
      incr edges
      continue
    }
    if {$found > 2} {
      puts "$tag: left, found by $found checks: $key, sources [dict get $marker srcs]"
      incr left
      continue
    }
    if {$found == 2} {
      puts "$tag: wider repair, found by the previous check too: $key, sources [dict get $marker srcs]"
      lappend widen [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} [dict get $marker bbox]]
      incr wider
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
        dict set names $name 1
      }
      continue
    }
    set freeable 0
    set clocks {}
    # Net names keep their escapes, so the sources are split at blanks
    # and not read as a Tcl list.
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
      if {[$net getSigType] eq "CLOCK"} {
        lappend clocks $name
        continue
      }
      dict set names $name 1
      set freeable 1
    }
    if {!$freeable && [llength $clocks] > 0} {
      puts "$tag: clock nets routed again at [dict get $marker type] [dict get $marker bbox] on [dict get $marker layer]: $clocks"
      foreach name $clocks {
        dict set names $name 1
      }
    } elseif {!$freeable} {
      puts "$tag: no net to route again at [dict get $marker type] [dict get $marker bbox] on [dict get $marker layer], sources [dict get $marker srcs]"
    }
  }
  puts "$tag: [llength $markers] markers, $edges of them at the checker's tile edges, $wider for the wider repair, $left left after it"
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
