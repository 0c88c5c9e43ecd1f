# ============================================================================
# model.tcl : Liberty timing model of one corner
# ============================================================================

# write_timing_model adds an input's driving cell into every arc from that
# input, so the mode's drivers are dropped while its SDC is read.
proc set_driving_cell {args} {}

source [file join [file dirname [info script]] database.tcl]

set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name uop_cache_$corner -cell_name uop_cache \
  $::env(VIEWS_DIR)/uop_cache_$corner.lib
