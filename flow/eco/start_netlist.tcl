# ============================================================================
# start_netlist.tcl : connectivity of the ECO's starting database
# ============================================================================

# One line a cell, pin and port, tab separated, for compare.py:
#   cell NAME MASTER X Y
#   pin  CELL PIN DIRECTION NET
#   port NAME DIRECTION NET
# Fill, decap and tap cells carry no signal and are left out.
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

set out [open $::env(ECO_START_NETLIST) w]
set cells 0
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [join [list pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]] "\t"]
  }
  if {[llength $pins] == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $out [join [list cell [$inst getName] [[$inst getMaster] getName] $x $y] "\t"]
  puts $out [join $pins "\n"]
  incr cells
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
}
close $out

puts "start netlist: $cells cells of [$block getName] from $::env(ECO_START_DB)"
