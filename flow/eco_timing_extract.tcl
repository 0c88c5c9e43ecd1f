# ============================================================================
# eco_timing_extract.tcl : extraction of the routed database for the timing ECO
# ============================================================================

# Writes 5_eco.spef from 5_route.odb and no database: the extraction drops
# the router's patches from the wires, so the session that repairs reads
# this SPEF instead of extracting.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(UOP_ROOT)/flow/eco_timing_common.tcl
read_extraction
puts "eco timing extract: $::env(RESULTS_DIR)/5_eco.spef"
