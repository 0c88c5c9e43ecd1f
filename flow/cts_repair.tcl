# ============================================================================
# cts_repair.tcl : leaf balancing, port budgets and repair after the tree
# ============================================================================

set_propagated_clock [all_clocks]
source $::env(UOP_ROOT)/flow/cts_balance.tcl
source $::env(UOP_ROOT)/flow/scan_reorder.tcl
detailed_placement

# Port budgets from the built tree
# The flow clears SDC_FILE before this stage. The SDC is read again so that
# every port delay counts from the register nearest the balanced mean.
set ::clock_tree_built 1
source $::env(UOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Setup and hold repair
# Hold repair needs about 14,000 buffers, mostly on the refill inputs and
# the fakeram write data, which is over the resizer's default cap of 20% of
# the instances (RSZ-0060).
repair_timing_helper -max_buffer_percent 30

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
