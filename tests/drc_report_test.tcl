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
# A marker found at the same place by the previous check is left
set seen [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] drc_seen_[pid].txt]
set file [open $seen w]
puts -nonewline $file "Corner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)"
close $file
if {[catch {drc_marker_nets NULL $dir/one_net.rpt test $seen} nets]} {
  puts "MISS  one_net.rpt with its marker seen before: $nets"
  incr misses
} elseif {[llength $nets] != 0} {
  puts "MISS  one_net.rpt with its marker seen before gave [llength $nets] nets"
  incr misses
} else {
  puts "PASS  one_net.rpt with its marker seen before gives 0 nets"
}
file delete $seen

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
