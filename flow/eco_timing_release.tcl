# ============================================================================
# eco_timing_release.tcl : release of the held nets, fill and report
# ============================================================================

# Gives the held nets their wiring and pins back, fills the rows again,
# writes 5_route.odb and reports timing on extracted wires. The release
# runs before the timing libraries are read, so that the timer does not
# follow each pin as it is joined again.
source $::env(SCRIPTS_DIR)/load.tcl

# The checker's repair (flow/drc_route.tcl) releases its route here too,
# under the stem 5_9_drc.
set stem 5_6_eco_timing
if {[info exists ::env(UOP_RELEASE_STEM)]} {
  set stem $::env(UOP_RELEASE_STEM)
}
set input $::env(RESULTS_DIR)/${stem}_route.odb
if {![file exists $input]} {
  puts "eco timing release: nothing to release"
  exit
}
read_db $input
set block [ord::get_db_block]
source $::env(UOP_ROOT)/flow/eco/reroute.tcl
release_held_nets $block $::env(RESULTS_DIR)/${stem}_held.txt "eco timing release"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's
# patches from the wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# Timing
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(UOP_ROOT)/flow/eco_timing_common.tcl
read_extraction
puts "eco timing release: after"
puts [format "eco timing release: worst register clock slew %.1f ps" [worst_clock_slew]]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
puts "eco timing release: [sta::max_slew_violation_count] pins over their slew limit"
