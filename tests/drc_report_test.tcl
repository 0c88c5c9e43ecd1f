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
exit [expr {$misses > 0}]
