# ============================================================================
# drc_check.tcl : router checker on the routed database
# ============================================================================

# Runs the detailed router's checker (drt::check_drc) afresh on 5_route.odb
# with every wire as the database holds it, and lists the signal nets of its
# markers in 5_8_drc_nets.txt for drc_route.tcl, and keeps its report as
# 5_8_drc_check_final.rpt. The held-net route of the
# ECO stages sees a held net as fixed, and the router's checker does not
# judge every rule between a fixed shape and a new wire (corner spacing,
# end-of-line keep-out); this check reads the released wires. An empty list
# ends the repair. The checker runs in a session of its own, since the
# router's data would otherwise stay loaded for the route.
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
set nets [drc_marker_nets $block $report $tag]
set file [open $::env(RESULTS_DIR)/5_8_drc_nets.txt w]
foreach name $nets {
  puts $file $name
}
close $file
