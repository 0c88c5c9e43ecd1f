# ============================================================================
# route.tcl : incremental routing of the touched nets
# ============================================================================

# Routes the nets without wires globally, then in detail with every other
# net held as fixed special wiring (flow/eco/reroute.tcl), and writes the
# database with the nets still held. release.tcl releases them.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_4_repair.odb
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]

# Memory
# Detailed routing of this block takes over 20 GB, and the machine is
# shared, so the stage stops unless enough is free.
set file [open /proc/meminfo]
set meminfo [read $file]
close $file
regexp {MemAvailable:\s+(\d+)} $meminfo -> available_kb
set available_gb [expr {$available_kb / 1048576.0}]
if {$available_gb < $::env(ECO_ROUTE_MIN_FREE_GB)} {
  error [format "route.tcl: %.1f GB free, %s GB needed" $available_gb $::env(ECO_ROUTE_MIN_FREE_GB)]
}

source $::env(UOP_ROOT)/flow/eco/reroute.tcl
unroute_nets_at_changed_cells $block "eco route"
route_open_nets $block "eco route"

# Detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_5_route_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
reroute_detailed $block $route_args $::env(LOG_DIR)/eco_5_route_router.log \
  $::env(RESULTS_DIR)/eco_5_held.txt "eco route"
write_db $::env(RESULTS_DIR)/eco_5_route.odb
