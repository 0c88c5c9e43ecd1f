# ============================================================================
# drc_report.tcl : nets in the router checker's markers
# ============================================================================

# Only routed signal nets that are neither special nor clocks are returned.
# A report line of no known form stops the stage.
proc drc_marker_nets {block report tag} {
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
  foreach marker $markers {
    dict incr counts "[dict get $marker type] on [dict get $marker layer]"
    set freeable 0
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
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      dict set names $name 1
      set freeable 1
    }
    if {!$freeable} {
      puts "$tag: no signal net to route again at [dict get $marker type] [dict get $marker bbox] on [dict get $marker layer], sources [dict get $marker srcs]"
    }
  }
  puts "$tag: [llength $markers] markers"
  dict for {key count} $counts {
    puts "$tag:   $count $key"
  }
  puts "$tag: [dict size $names] signal nets in them"
  return [dict keys $names]
}
