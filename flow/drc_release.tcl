# ============================================================================
# drc_release.tcl : release of the held nets after the checker's repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_9_drc_route.odb
set block [ord::get_db_block]
source $::env(UOP_ROOT)/flow/eco/reroute.tcl
set tag "drc release $::env(UOP_DRC_PASS)"
release_held_nets $block $::env(RESULTS_DIR)/5_9_drc_held.txt $tag
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(RESULTS_DIR)/5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(UOP_ROOT)/flow/eco_timing_common.tcl
read_extraction
puts "$tag: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
