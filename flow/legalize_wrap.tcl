# ============================================================================
# legalize_wrap.tcl : legalization reach of the later stages
# ============================================================================

# The stage scripts legalize with the stock reach of 27 um, and repair after
# global routing puts repeaters of the refill run over the 84 um data macros,
# up to 40 um from a row (DPL-0036). A call without arguments gets the
# placement stage's reach of 60 um.
if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement
  proc ::detailed_placement {args} {
    if {[llength $args] == 0} {
      set args {-max_displacement {60 60}}
    }
    ::stock_detailed_placement {*}$args
  }
}
