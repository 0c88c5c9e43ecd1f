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
drt::check_drc -output_file $report
if {![file exists $report]} {
  error "$tag: the checker wrote no report"
}

# The last check of the stage, whichever pass it is, is its record.
if {$report ne $final} {
  file copy $report $final
}

# Nets for drc_route.tcl, none once the repair is done. The checker's
# tiles are 7 global-route cells wide.
set grid_x [[$block getGCellGrid] getGridX]
set tile [expr {7.0 * ([lindex $grid_x 1] - [lindex $grid_x 0]) / [$block getDbUnitsPerMicron]}]
set nets [drc_marker_nets $block $report $tag $::env(RESULTS_DIR)/5_8_drc_seen.txt $tile widen]
set neighbours [drc_neighbour_nets $block $widen $drc_neighbour_um]
puts "$tag: [llength $neighbours] signal nets of the cells within $drc_neighbour_um um of the [llength $widen] markers of the wider repair"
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
