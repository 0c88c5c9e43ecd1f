# ============================================================================
# drc_check.tcl : router checker on the routed database
# ============================================================================

# The held-net routes of the ECO stages leave markers that the router
# itself does not see (corner spacing and end-of-line rules against a held
# wire), so the released wires are checked here. The checker must not share
# a session with a route: a route after it in one session crashed on gcd.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]
source $::env(UOP_ROOT)/flow/drc_report.tcl
set tag "drc check $::env(UOP_DRC_PASS)"
set report $::env(REPORTS_DIR)/5_8_drc_check_$::env(UOP_DRC_PASS).rpt
set final $::env(REPORTS_DIR)/5_8_drc_check_final.rpt
file delete -force $report $final $::env(RESULTS_DIR)/5_8_drc_nets.txt

# One check for each tile size, on a global-route grid of 7 cells to the
# tile as the checker counts its tiles. The database is not written, so its
# own grid stays as it was.
set grid [$block getGCellGrid]
set die [$block getDieArea]
set checks {}
foreach tile $drc_check_tiles {
  set step [expr {int($tile * [$block getDbUnitsPerMicron] / 7)}]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  set tile_report [file rootname $report].tile$tile.rpt
  file delete -force $tile_report
  drt::check_drc -output_file $tile_report
  if {![file exists $tile_report]} {
    error "$tag: the checker wrote no report with $tile um tiles"
  }
  set markers [drc_read_markers $tile_report $tag]
  puts "$tag: [llength $markers] markers with $tile um tiles"
  lappend checks $markers
}
set common [lindex $checks 0]
foreach markers [lrange $checks 1 end] {
  set common [drc_common_markers $common $markers]
}
drc_write_markers $common $report
puts "$tag: [llength $common] markers found by every check"

# The last check of the stage, whichever pass it is, is its record.
if {$report ne $final} {
  file copy $report $final
}

# Nets for drc_route.tcl, none once the repair is done
set nets [drc_marker_nets $block $report $tag $::env(RESULTS_DIR)/5_8_drc_seen.txt widen]
set neighbours [drc_neighbour_nets $block $widen $drc_neighbour_um]
if {[llength $widen] > 0} {
  puts "$tag: [llength $neighbours] signal nets of the cells within $drc_neighbour_um um of [llength $widen] markers"
}
set names [dict create]
foreach name [concat $nets $neighbours] {
  dict set names $name 1
}
puts "$tag: [dict size $names] nets to route again in all"
set file [open $::env(RESULTS_DIR)/5_8_drc_nets.txt w]
foreach name [dict keys $names] {
  puts $file $name
}
close $file
