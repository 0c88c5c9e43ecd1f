# ============================================================================
# drc_report_test.tcl : reading of the router checker's report
# ============================================================================

source [file join [file dirname [info script]] .. flow drc_report.tcl]
set dir [file join [file dirname [info script]] drc_reports]
set misses 0

if {![catch {drc_marker_nets NULL $dir/bad_line.rpt test} message]} {
  puts "MISS  bad_line.rpt was read without an error"
  incr misses
} elseif {![string match "*unread line*" $message]} {
  puts "MISS  bad_line.rpt stopped for another cause: $message"
  incr misses
} else {
  puts "PASS  bad_line.rpt stops the reader: $message"
}

foreach {name expected} {empty.rpt 0 no_net.rpt 0} {
  if {[catch {drc_marker_nets NULL $dir/$name test} nets]} {
    puts "MISS  $name: $nets"
    incr misses
  } elseif {[llength $nets] != $expected} {
    puts "MISS  $name gave [llength $nets] nets, not $expected"
    incr misses
  } else {
    puts "PASS  $name gives $expected nets"
  }
}
# A marker found by two checks before is left; one found by the previous
# check alone gets the wider repair, and its box is handed on. The net of
# one_net.rpt needs a database, so the wider case uses no_net.rpt's marker.
set seen [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] drc_seen_[pid].txt]
set file [open $seen w]
puts $file "2\tCorner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)"
close $file
if {[catch {drc_marker_nets NULL $dir/one_net.rpt test $seen 0 widen} nets]} {
  puts "MISS  one_net.rpt with its marker found twice before: $nets"
  incr misses
} elseif {[llength $nets] != 0 || [llength $widen] != 0} {
  puts "MISS  one_net.rpt with its marker found twice before gave [llength $nets] nets, [llength $widen] boxes"
  incr misses
} else {
  puts "PASS  one_net.rpt with its marker found twice before gives 0 nets and no box"
}
set file [open $seen]
set written [read $file]
close $file
if {$written ne "3\tCorner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)\n"} {
  puts "MISS  seen file after one_net.rpt reads: $written"
  incr misses
} else {
  puts "PASS  seen file counts the third finding"
}
set file [open $seen w]
puts $file "1\tMetal Spacing on M3 at (1.0000, 2.0000) - (3.0000, 4.0000)"
close $file
if {[catch {drc_marker_nets NULL $dir/no_net.rpt test $seen 0 widen} nets]} {
  puts "MISS  no_net.rpt with its marker found once before: $nets"
  incr misses
} elseif {[llength $widen] != 1 || [llength [lindex $widen 0]] != 4} {
  puts "MISS  no_net.rpt with its marker found once before gave the boxes {$widen}"
  incr misses
} else {
  puts "PASS  no_net.rpt with its marker found once before gives its box [lindex $widen 0] to the wider repair"
}
set file [open $seen w]
puts $file "Corner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)"
close $file
if {![catch {drc_marker_nets NULL $dir/one_net.rpt test $seen} message]} {
  puts "MISS  a seen file without counts was read without an error"
  incr misses
} else {
  puts "PASS  a seen file without counts stops the reader: $message"
}
file delete $seen
if {[llength [drc_neighbour_nets NULL {} 1.0]] != 0} {
  puts "MISS  no box gave neighbour nets"
  incr misses
}

# A marker at the edge of the checker's tiles is left
foreach {tile expected} {3.99 1 10.0 0 1.9 0} {
  set edge [drc_tile_edge "(1.0000, 2.0000) - (3.0000, 4.0000)" $tile]
  if {$edge != $expected} {
    puts "MISS  tile edge test with $tile um tiles gave $edge, not $expected"
    incr misses
  } else {
    puts "PASS  tile edge test with $tile um tiles gives $expected"
  }
}
if {[catch {drc_marker_nets NULL $dir/one_net.rpt test "" 3.99} nets]} {
  puts "MISS  one_net.rpt with its marker at a tile edge: $nets"
  incr misses
} elseif {[llength $nets] != 0} {
  puts "MISS  one_net.rpt with its marker at a tile edge gave [llength $nets] nets"
  incr misses
} else {
  puts "PASS  one_net.rpt with its marker at a tile edge gives 0 nets"
}

exit [expr {$misses > 0}]
