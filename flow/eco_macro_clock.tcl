# ============================================================================
# eco_macro_clock.tcl : ungated feeds for the fakeram clock buffers
# ============================================================================

# Up to commit 01d34ce the clock tree hook fed each fakeram clock buffer from
# the net above the nearest register leaf, and near the data row that leaf
# was a line builder slot behind its clock gate. Sign-off equivalence found
# all 12 macro clock pins gated. This stage moves the feed of each such
# buffer chain to the free branch of the nearest free register leaf, at the
# net whose arrival is nearest the old feed's, and reroutes the touched nets.
# On a database whose feeds are free it changes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]

proc late_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The clock gate above a net, through buffers, or NULL
proc net_gate {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Free register leaves
set free_leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net ne "NULL" && ![dict exists $free_leaves [$net getName]] && [net_gate $net] eq "NULL"} {
    set driver [net_driver $net]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      dict set free_leaves [$net getName] $driver
    }
  }
}

# Gated macro feeds
set moves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clk [$inst findITerm clk]

  # Top of the macro's own buffer chain
  set top [[net_driver [$clk getNet]] getInst]
  while {1} {
    set upper [net_driver [[$top findITerm A] getNet]]
    if {$upper eq "NULL" || ![regexp {^clk(macro|delay)_} [[$upper getInst] getName]]} {
      break
    }
    set top [$upper getInst]
  }
  set input [$top findITerm A]
  set feed  [$input getNet]
  if {[net_gate $feed] eq "NULL"} {
    continue
  }

  lassign [$clk getAvgXY] found pin_x pin_y
  set best      NULL
  set best_dist 1e12
  dict for {name driver} $free_leaves {
    lassign [$driver getAvgXY] found x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$dist < $best_dist} {
      set best_dist $dist
      set best      $driver
    }
  }
  if {$best eq "NULL"} {
    error "eco_macro_clock.tcl: no free register leaf"
  }

  # The net of the leaf's branch whose arrival is nearest the old feed's
  set wanted    [late_arrival $input]
  set free_feed NULL
  set best_gap  1e12
  set net       [[[$best getInst] findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set gap [expr {abs([late_arrival $driver] - $wanted)}]
    if {$gap < $best_gap} {
      set best_gap  $gap
      set free_feed $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$free_feed eq "NULL"} {
    error "eco_macro_clock.tcl: no buffered net above [[$best getInst] getName]"
  }
  lappend moves [list $input $feed $free_feed]
  puts [format "eco: %-28s %-24s from %s to %s, %.1f ps apart" [$inst getName] [$top getName] \
    [$feed getName] [$free_feed getName] $best_gap]
}

if {[llength $moves] == 0} {
  puts "eco: every macro clock feed is free, nothing changed"
  exit
}

# Edit and reroute the touched nets
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb
global_route -start_incremental
set touched {}
foreach move $moves {
  lassign $move input feed free_feed
  $input disconnect
  $input connect $free_feed
  dict set touched [$feed getName] $feed
  dict set touched [$free_feed getName] $free_feed
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
puts "eco: [llength $moves] macro clock feeds moved, [dict size $touched] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
