# ============================================================================
# legalize_wrap.tcl : fence adoption before every legalization
# ============================================================================

# Clock, repair and hold buffers join no group, and the legalizer keeps every
# ungrouped cell out of a fence. Each legalization of the stage therefore
# adopts the buffers that landed in a fence first. The stage scripts call it
# bare, with a reach of 27 um, and repair puts buffers over the 80 um data
# macros, so the placement stage's reach is given too.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(UOP_ROOT)/flow/fence_adopt.tcl
    if {[llength $args] == 0 && [info exists ::env(DETAIL_PLACEMENT_ARGS)]} {
      set args $::env(DETAIL_PLACEMENT_ARGS)
    }
    ::stock_detailed_placement {*}$args
  }
}
