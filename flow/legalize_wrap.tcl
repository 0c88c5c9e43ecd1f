# ============================================================================
# legalize_wrap.tcl : fence adoption before every legalization
# ============================================================================

# Clock, repair and hold buffers join no group, and the legalizer keeps every
# ungrouped cell out of a fence. Each legalization of the stage therefore
# adopts the buffers that landed in a fence first.
#
# The stage scripts legalize with the stock reach of 27 um, and repair after
# global routing puts repeaters of the refill run over the 80 um data macros,
# up to 40 um from a row (DPL-0036). A call without arguments gets the
# placement stage's reach of 60 um.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    source $::env(UOP_ROOT)/flow/fence_adopt.tcl
    if {[llength $args] == 0} {
      set args {-max_displacement {60 60}}
    }
    ::stock_detailed_placement {*}$args
  }
}
