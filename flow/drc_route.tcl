# ============================================================================
# drc_route.tcl : routing again of the nets in the checker's markers
# ============================================================================

# Both nets of a spacing marker are routed again where both are signal
# nets, so that the router judges the pair as two wires of its own.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/fastroute.tcl
set block [ord::get_db_block]
source $::env(UOP_ROOT)/flow/eco/reroute.tcl
set tag "drc route $::env(UOP_DRC_PASS)"
file delete -force $::env(RESULTS_DIR)/5_9_drc_route.odb

# Memory, as in the ECO revisions' route
if {[info exists ::env(ECO_ROUTE_MIN_FREE_GB)] && $::env(ECO_ROUTE_MIN_FREE_GB) ne ""} {
  set file [open /proc/meminfo]
  regexp {MemAvailable:\s+(\d+)} [read $file] -> available_kb
  close $file
  set available_gb [expr {$available_kb / 1048576.0}]
  if {$available_gb < $::env(ECO_ROUTE_MIN_FREE_GB)} {
    error [format "$tag: %.1f GB free, %s GB needed" $available_gb $::env(ECO_ROUTE_MIN_FREE_GB)]
  }
}

set names {}
set file [open $::env(RESULTS_DIR)/5_8_drc_nets.txt]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "$tag: net $name not found or without wires"
  }
  odb::dbWire_destroy [$net getWire]
  lappend names $name
}
close $file
puts "$tag: [llength $names] nets lose their wiring"

# The ECO stages route with the fill removed; the release places it again.
remove_fillers
route_open_nets $block $tag
set route_args [list -output_drc $::env(REPORTS_DIR)/5_9_drc_route_$::env(UOP_DRC_PASS).rpt -verbose 1]
foreach name {DETAILED_ROUTE_END_ITERATION ECO_ROUTE_ITERATIONS} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend route_args -droute_end_iter $::env($name)
  }
}
reroute_detailed $block $route_args $::env(LOG_DIR)/5_9_drc_route_$::env(UOP_DRC_PASS)_router.log \
  $::env(RESULTS_DIR)/5_9_drc_held.txt $tag
write_db $::env(RESULTS_DIR)/5_9_drc_route.odb
