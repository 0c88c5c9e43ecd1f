# ============================================================================
# eco_timing.tcl : setup and hold repair on the routed block
# ============================================================================

# The flow repairs on estimated wires. This stage times the routed database
# with extracted wires at each corner, repairs what misses, legalizes only
# the new and resized cells and takes the wires off the nets whose pins
# changed. eco_timing_route.tcl then routes those nets again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set setup_margin $::env(UOP_ECO_SETUP_MARGIN_PS)
set hold_margin  $::env(UOP_ECO_HOLD_MARGIN_PS)

source $::env(UOP_ROOT)/flow/eco_timing_common.tcl
file delete -force $::env(RESULTS_DIR)/5_5_eco_timing.odb

# Extracted wires, from eco_timing_extract.tcl
read_extracted_spef

puts "eco timing: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

set slow [slow_leaves $slew_target]
puts [format "eco timing: worst register clock slew %.1f ps, %d leaf nets over %s ps" \
  [worst_clock_slew] [dict size $slow] $slew_target]

set setup_miss [expr {[worst_slack -max] < $setup_margin}]
set hold_miss  [expr {[worst_slack -min] < $hold_margin}]
set slew_misses [sta::max_slew_violation_count]
puts "eco timing: $slew_misses pins over their slew limit"
if {!$setup_miss && !$hold_miss && $slew_misses == 0 && [dict size $slow] == 0} {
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

# Far sinks of slow leaves
# A leaf whose registers lie far from its driver is wire-bound. Those over
# 30 um away are gathered in groups of about 15 um across, and each group
# gets a buffer of its own at its centre. A trunk buffer beside the driver
# feeds those buffers, so that the leaf keeps only its near registers.
# Port registers stay on their leaf: the two buffers would put them past the
# port-register skew limit (run 14's first sign-off: u_rp_if/u_req_sync/q
# 85.0 ps from the mean at SS, limit 58.8 ps).
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
set split 0
if {[dict size $slow] > 0} {
  set port_cells [port_register_cells]
}
dict for {name net} $slow {
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
      continue
    }
    if {[dict exists $port_cells [[$iterm getInst] getName]]} {
      puts "eco timing: port register [[$iterm getInst] getName] stays on $name"
      continue
    }
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] seed_x seed_y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach / 2} {
        lset groups $index 1 end+1 [list $iterm $x $y]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list [list $x $y] [list [list $iterm $x $y]]]
    }
  }
  if {[llength $groups] == 0} {
    puts "eco timing: $name is slow with every register within reach"
    continue
  }
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] eco_clock_trunk_$split]
  $trunk setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block eco_clock_trunk_net_$split]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $net
  [$trunk findITerm Y] connect $trunk_net
  foreach group $groups {
    set members [lindex $group 1]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] eco_clock_$split]
    $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $inst setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block eco_clock_net_$split]
    $leaf setSigType CLOCK
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    [$inst findITerm A] connect $trunk_net
    [$inst findITerm Y] connect $leaf
    puts "eco timing: [llength $members] registers of $name moved to eco_clock_$split"
    incr split
  }
}

set moved [move_input_buffers $block 30]
if {$setup_miss} {
  delay_gate_clocks $block $setup_margin $hold_margin
}

# Repair
# Buffer removal, pin swaps and cloning move pins between nets of cells that
# otherwise stay as they are, which this stage would not reroute, so they
# are left out.
global_route -start_incremental
# Constants first: an inverter or buffer on a tie cell becomes a tie cell
# (run 14's second rerun: 86 pins over the slew limit on one such net, which
# repair_design leaves; replacing the 2 such cells gave 0 on its routed
# database with extracted wires).
if {$slew_misses > 0} {
  replace_tie_driven_cells $block
}
# Slew and capacitance first: run 14's first sign-off read 204 pins over the
# 0.32 ns limit at SS (worst 1.05 ns in the decode queue) on routed wires.
# The hold cells stay out of this repair (the rerun's first round had put an
# HB1 on a port net as a wire buffer).
if {$slew_misses > 0} {
  repair_design -verbose
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose

# Endpoints that repair left
# Repair can stop with hold endpoints that it does not mend (RSZ-0064), such
# as scan inputs whose capture clock is late. Repair also times on its own
# estimates: in run 14's third round it read a fakeram input at -2.0 ps as
# +5.1 ps and changed nothing. The extraction is therefore read again for
# the nets that it still describes, and each endpoint under the margin, a
# macro input too, gets HB4 cells in front of its own pin, placed at the
# pin, while its setup slack allows, until it meets the margin.
read_extracted_spef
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
    if {[get_property $pin slack_max] < 60 + $setup_margin} {
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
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

# Legalize the new, resized and moved cells only
source $::env(UOP_ROOT)/flow/legalize_wrap.tcl
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && $name ni $moved && [$inst getPlacementStatus] eq "PLACED"} {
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
# A round that changes nothing ends the rounds: the next would time the same
# wires (run 15's fourth round: a leaf slow with every register within reach
# and the constant net's slew misses, 0 cells changed, and the route of no
# nets stopped the make).
if {$changed == 0 && [dict size $touched] == 0} {
  puts "eco timing: margins missed, but nothing changed; no database written"
  exit
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
puts "eco timing: $changed cells added, resized, moved or removed, [dict size $touched] nets to reroute"
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_timing.odb
