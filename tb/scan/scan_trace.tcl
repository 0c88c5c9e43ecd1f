# ============================================================================
# scan_trace.tcl : scan chains traced through a database
# ============================================================================

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "-"
    }
  }
  return "-"
}

# Scan inputs and output ports that a net reaches through buffers and
# inverters, as {flop INST INVERT} and {port NAME INVERT}.
proc scan_loads {net invert} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] $invert]
    }
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $invert]
      continue
    }
    if {$pin ne "A" || ![regexp {^(BUF|HB|INV)} $master]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL"} {
      continue
    }
    set stage_invert [expr {[string match INV* $master] ? !$invert : $invert}]
    lappend found {*}[scan_loads $out $stage_invert]
  }
  return $found
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set chains [expr {max($chains, $chain + 1)}]
  }
}
if {!$chains} {
  error "scan_trace.tcl: no scan_in port in [$block getName]"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in port, one scan input at a time,
# until a net reaches no further scan input. The last flop's net must then
# reach a scan_out port. The expected inversion counts every flop (QN) and
# every inverter on the way.
set table [open [file join $::env(SCAN_OUT_DIR) chains.txt] w]
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set invert 0
  set length 0
  set clocks {}
  set status ok
  set end    -
  while {1} {
    if {$net eq "NULL"} {
      set status cut
      break
    }
    set next {}
    set ports {}
    foreach load [scan_loads $net $invert] {
      lassign $load kind object load_invert
      if {$kind eq "flop"} {
        lappend next [list $object $load_invert]
      } elseif {[string match scan_out* $object]} {
        lappend ports [list $object $load_invert]
      }
    }
    if {[llength $next] + [llength $ports] > 1} {
      set status fork
      break
    }
    if {[llength $ports]} {
      lassign [lindex $ports 0] end invert
      break
    }
    if {![llength $next]} {
      set status cut
      break
    }
    lassign [lindex $next 0] flop invert
    if {[incr length] > [llength $flops]} {
      set status loop
      break
    }
    set clock [clock_root [[$flop findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set invert [expr {!$invert}]
    set net [[$flop findITerm QN] getNet]
  }
  incr chained $length
  if {![llength $clocks]} {
    set clocks -
  }
  puts $table "chain $chain length $length invert $invert end $end clock [join $clocks ,] status $status"
}
puts $table "flops [llength $flops] chained $chained"
close $table

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps have only supply pins and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $::env(SCAN_OUT_DIR) netlist.v]
