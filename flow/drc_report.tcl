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
# cleared by routing its nets again, and is left: the checker reports false
# markers at the edges of its tiles, which routing cannot clear. The keys
# of the markers are kept in seen_file for the next check.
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

proc drc_marker_nets {block report tag {seen_file ""} {tile 0}} {
  set seen {}
  if {$seen_file ne "" && [file exists $seen_file]} {
    set file [open $seen_file]
    foreach key [split [read $file] "\n"] {
      dict set seen $key 1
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
  set keys {}
  set left 0
  set edges 0
  foreach marker $markers {
    dict incr counts "[dict get $marker type] on [dict get $marker layer]"
    set key "[dict get $marker type] on [dict get $marker layer] at [dict get $marker bbox]"
    lappend keys $key
    if {$tile > 0 && [drc_tile_edge [dict get $marker bbox] $tile]} {
      incr edges
      continue
    }
    if {[dict exists $seen $key]} {
      puts "$tag: left, as in the previous check: $key, sources [dict get $marker srcs]"
      incr left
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
  puts "$tag: [llength $markers] markers, $edges of them at the checker's tile edges, $left as in the previous check"
  dict for {key count} $counts {
    puts "$tag:   $count $key"
  }
  if {$seen_file ne ""} {
    set file [open $seen_file w]
    puts -nonewline $file [join $keys "\n"]
    close $file
  }
  puts "$tag: [dict size $names] nets in them to route again"
  return [dict keys $names]
}
