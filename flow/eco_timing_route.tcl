# ============================================================================
# eco_timing_route.tcl : detailed routing after the timing ECO
# ============================================================================

# Routes the nets that eco_timing.tcl left without wires, with every other
# net held as fixed special wiring (flow/eco/reroute.tcl), and writes the
# database with the nets still held. eco_timing_release.tcl releases them.
# Where eco_timing.tcl found every margin met, it wrote no database and
# 5_route.odb stands as it is.
source $::env(SCRIPTS_DIR)/load.tcl
set input $::env(RESULTS_DIR)/5_5_eco_timing.odb
file delete -force $::env(RESULTS_DIR)/5_6_eco_timing_route.odb
if {![file exists $input]} {
  puts "eco timing route: nothing to route"
  exit
}
read_db $input
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
source $::env(UOP_ROOT)/flow/eco/reroute.tcl

# The repair's own incremental global route can leave a changed net without
# guides (run 14, second round: a net that a new hold buffer joined), so
# the nets without wires are routed globally again.
unroute_nets_at_changed_cells $block "eco timing route"
route_open_nets $block "eco timing route"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_timing_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
reroute_detailed $block $route_args $::env(LOG_DIR)/5_6_eco_timing_route_router.log \
  $::env(RESULTS_DIR)/5_6_eco_timing_held.txt "eco timing route"
write_db $::env(RESULTS_DIR)/5_6_eco_timing_route.odb
