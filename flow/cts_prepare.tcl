# ============================================================================
# cts_prepare.tcl : clock wires, fences and macro clocks
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so the estimate follows that layer.
set_wire_rc -clock -layer M5

# Fence adoption ahead of legalization
# cts.tcl legalizes right after the tree is built, with no hook between, and
# clock buffers join no group. The legalizer keeps every ungrouped cell out
# of a region, even an inclusive one, and failed on 254 clock buffers in the
# xbar slice and refill fences (DPL-0036).
source $::env(UOP_ROOT)/flow/legalize_wrap.tcl

# Detach macro clock pins
# The tree builder puts the fakerams on a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off before the
# tree is built and hung on its register leaves afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  lappend ::macro_clock_pins [list $iterm $net]
  $iterm disconnect
}
puts [format "detached %d macro clock pins" [llength $::macro_clock_pins]]
