# ============================================================================
# cts_prepare.tcl : clock wires, legalization and macro clocks
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5,
# which has 19, so the estimate follows that layer.
set_wire_rc -clock -layer M5

# Legalization reach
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
