# ============================================================================
# eco_timing.tcl : setup and hold repair on the routed block
# ============================================================================

# The flow repairs on estimated wires. This stage times the routed database
# with extracted wires at each corner, repairs what misses, legalizes only
# the new and resized cells and reroutes the nets whose pins changed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(UOP_ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(UOP_ECO_HOLD_MARGIN_PS)

# Extracted wires
# One rule set serves both corners, so one extraction is read into each.
proc read_extraction {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_extraction

puts "eco timing: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set setup_miss [expr {[worst_slack -max] < $setup_margin}]
set hold_miss  [expr {[worst_slack -min] < $hold_margin}]
if {!$setup_miss && !$hold_miss} {
  puts "eco timing: every margin is met, nothing changed"
  exit
}

# Snapshot without the fill cells
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco_timing.odb
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Buffer removal, pin swaps and cloning move pins between nets of cells that
# otherwise stay as they are, which this stage would not reroute, so they
# are left out.
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# Endpoints that repair left
# Repair can stop with hold endpoints that it does not mend (RSZ-0064), such
# as scan inputs whose capture clock is late. Each gets HB4 cells in front of
# its own pin, while its setup slack allows, until it meets the margin.
set mended 0
for {set round 0} {$round < 6} {incr round} {
  set names {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  set inserted 0
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [get_property $pin slack_max] < 60 + $setup_margin} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    incr mended
    incr inserted
  }
  puts "eco timing: round $round, [llength $names] hold endpoints under the margin, $inserted cells"
  if {$inserted == 0} {
    break
  }
}
puts "eco timing: $mended hold cells at endpoints that repair left"

# Legalize the new and resized cells only
source $::env(UOP_ROOT)/flow/legalize_wrap.tcl
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# Reroute the touched nets
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_timing_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
puts "eco timing: $changed cells added, resized, moved or removed, [dict size $touched] nets rerouted"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

read_extraction
puts "eco timing: after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
