# ============================================================================
# repair_routed.tcl : slew and capacitance repair of an ECO on routed wires
# ============================================================================

# The repair stage (repair.tcl) buffers the touched nets on wires estimated
# from placement. A touched net loses its wiring and is routed again with
# every other net held, and its routed wire can be much longer than the
# estimate: on ECO A+B of run 17's base, the scan-enable net net12991 (52
# loads, one of them a new flop) read 0.405 ns at the sign-off's slow
# corner against the 0.32 ns limit, on 53 pins in all.
# This stage times the routed revision with extracted wires
# (eco_timing_extract.tcl), frees only the nets with a pin over its slew or
# capacitance limit and their cells, and buffers them with repair_design,
# with the same holds as repair.tcl: every other cell and net is dont_touch,
# and a cell of the database that repair resizes gets its own master back.
# It writes 5_5_eco_timing.odb for eco_timing_route.tcl, or nothing where
# no pin is over its limit.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tag "eco repair routed"
source $::env(UOP_ROOT)/flow/eco_timing_common.tcl
file delete -force $::env(RESULTS_DIR)/5_5_eco_timing.odb
read_extracted_spef

set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
puts "$tag: $slew_misses pins over their slew limit, $cap_misses over their capacitance limit"
if {$slew_misses == 0 && $cap_misses == 0} {
  puts "$tag: nothing to repair, no database written"
  exit
}

# Nets of the pins over a limit, from the checker's own report. The report
# gives names without the database's escapes.
set cells_by_name {}
foreach inst [$block getInsts] {
  dict set cells_by_name [string map {\\ ""} [$inst getName]] $inst
}
with_output_to_variable report {
  report_check_types -max_slew -max_capacitance -violators
}
set touched {}
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
    continue
  }
  set cut [string last / $pin]
  set cell [string range $pin 0 [expr {$cut - 1}]]
  set term [string range $pin [expr {$cut + 1}] end]
  if {$cut < 0 || ![dict exists $cells_by_name $cell]} {
    error "$tag: pin $pin of the report not found"
  }
  set iterm [[dict get $cells_by_name $cell] findITerm $term]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$tag: pin $pin of the report has no net"
  }
  dict set touched [[$iterm getNet] getName] 1
}
if {[dict size $touched] == 0} {
  error "$tag: $slew_misses slew and $cap_misses capacitance misses, but no pin read from the report"
}
puts "$tag: [dict size $touched] nets over a limit: [join [dict keys $touched] {, }]"

# The fill goes back in the release after the route.
remove_fillers
set start_masters {}
set before {}
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [$inst getMaster]
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Everything else is held, as in repair.tcl
set free_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  } else {
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "$tag: [dict size $free_cells] cells free"

global_route -start_incremental
repair_design -verbose

# Cells of the database keep their masters, and only the new cells are
# legalized
source $::env(UOP_ROOT)/flow/eco/repair_common.tcl
set restored [eco_repair_finish $block $start_masters $tag]

# The nets of new or changed cells lose their wires
set added 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
if {$added == 0 && [dict size $nets] == 0} {
  puts "$tag: repair changed nothing, no database written"
  exit
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "$tag: $added cells added, $restored cells given their masters back, [dict size $nets] nets to route"
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_timing.odb
