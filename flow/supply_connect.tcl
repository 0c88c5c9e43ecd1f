# ============================================================================
# supply_connect.tcl : supply pins of cells added after the grid
# ============================================================================

# Placement repair adds buffers after the grid is built, and the stock flow
# connects their supply pins only in its final report.
global_connect
