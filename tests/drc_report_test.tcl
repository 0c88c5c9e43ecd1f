# ============================================================================
# drc_report_test.tcl : reading of the router checker's report
# ============================================================================

source [file join [file dirname [info script]] .. flow drc_report.tcl]
set dir [file join [file dirname [info script]] drc_reports]
set tmp [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
set misses 0

proc check {name ok text} {
  global misses
  if {$ok} {
    puts "PASS  $name: $text"
  } else {
    puts "MISS  $name: $text"
    incr misses
  }
}

if {![catch {drc_marker_nets NULL $dir/bad_line.rpt test} message]} {
  check bad_line.rpt 0 "read without an error"
} else {
  check bad_line.rpt [string match "*unread line*" $message] "stops the reader: $message"
}

foreach {name expected} {empty.rpt 0 no_net.rpt 0} {
  if {[catch {drc_marker_nets NULL $dir/$name test} nets]} {
    check $name 0 $nets
  } else {
    check $name [expr {[llength $nets] == $expected}] "gives [llength $nets] nets, $expected expected"
  }
}

# Only the markers that both checks report at the same place are taken
set first [drc_read_markers $dir/no_net.rpt test]
set second [drc_read_markers $dir/one_net.rpt test]
set common [drc_common_markers $first $second]
check "common markers" [expr {[llength $first] == 2 && [llength $common] == 0}] \
  "no_net.rpt and one_net.rpt share [llength $common] of [llength $first] markers, none expected"
set common [drc_common_markers $first [lreverse $first]]
check "common markers" [expr {[llength $common] == 2}] "no_net.rpt with itself shares [llength $common] markers, 2 expected"
set path [file join $tmp drc_common_[pid].rpt]
drc_write_markers $first $path
set again [drc_read_markers $path test]
file delete $path
check "written report" [expr {$again eq $first}] "no_net.rpt's markers read back as written"

# A marker found by four checks is left; one found by three gets its box
# handed on for the neighbours' nets; the seen file counts each finding.
# The net of one_net.rpt needs a database, so the wider cases use
# no_net.rpt's markers, which have none.
set seen [file join $tmp drc_seen_[pid].txt]
set file [open $seen w]
puts $file "3\tCorner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)"
close $file
if {[catch {drc_marker_nets NULL $dir/one_net.rpt test $seen widen} nets]} {
  check "found by four checks" 0 $nets
} else {
  check "found by four checks" [expr {[llength $nets] == 0 && [llength $widen] == 0}] \
    "one_net.rpt gives [llength $nets] nets and [llength $widen] boxes, none expected"
}
set file [open $seen]
set written [read $file]
close $file
check "seen file" [expr {$written eq "4\tCorner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)\n"}] \
  "after one_net.rpt reads: [string trim $written]"
foreach {count boxes} {2 0 1 0 0 0} {
  set file [open $seen w]
  puts $file "$count\tMetal Spacing on M3 at (1.0000, 2.0000) - (3.0000, 4.0000)"
  close $file
  if {[catch {drc_marker_nets NULL $dir/no_net.rpt test $seen widen} nets]} {
    check "found by [expr {$count + 1}] checks" 0 $nets
  } else {
    check "found by [expr {$count + 1}] checks" [expr {[llength $widen] == $boxes + ($count == 2)}] \
      "no_net.rpt gives the boxes {$widen}"
  }
}
set file [open $seen w]
puts $file "Corner Spacing on M2 at (1.0000, 2.0000) - (3.0000, 4.0000)"
close $file
if {![catch {drc_marker_nets NULL $dir/one_net.rpt test $seen} message]} {
  check "seen file without counts" 0 "read without an error"
} else {
  check "seen file without counts" 1 "stops the reader: $message"
}
file delete $seen
check "no box" [expr {[llength [drc_neighbour_nets NULL {} 1.0]] == 0}] "no box gives no neighbour nets"

exit [expr {$misses > 0}]
