# ============================================================================
# scan_swap.tcl : every flop replaced by its mux-D scan twin
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap.tcl: scan_en reaches no cell"
}

# The register that floorplan.tcl held through the dead-logic sweep is free
# again, because the swap rebuilds it and the clock tree would skip it.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# SDFHx1 to x4 keep the DFFHQN pins (D, CLK, QN) and add SI and SE. The cell
# is rebuilt under its own name, so registers keep their names.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    continue
  }

  set name   [$inst getName]
  set d      [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set q      [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} [list D $d CLK $clock QN $q SE $scan_en] {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------------------

# Negative-edge, asynchronous and latch cells have no SDFH twin and must not
# reach the layout.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    error "scan_swap.tcl: [$inst getName] ($master) has no scan twin"
  }
}

puts "scan_swap: $swapped flops replaced by SDFH"
