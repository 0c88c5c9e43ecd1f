# ============================================================================
# cts_balance.tcl : macro clocks and leaf balancing after the tree
# ============================================================================

# The tree builder balances the 630 gated subtrees against the free
# registers only coarsely, and it leaves the refill column on the west edge
# about 100 ps after the mean. Port budgets count from the mean arrival, so
# every leaf is brought close to the latest ones here. Buffers that feed
# only late leaves become SLVT, and every early leaf gets delay buffers
# ahead of its driver. The fakerams are clocked early on purpose, which gives
# their 50 ps hold requirement room and helps the read paths.

set block      [ord::get_db_block]
set micron     [$block getDbUnitsPerMicron]
set tolerance  $::env(UOP_CLOCK_TOLERANCE_PS)
set macro_lead $::env(UOP_MACRO_CLOCK_LEAD_PS)
set delay_cell BUFx2_ASAP7_75t_R
set macro_cell BUFx4_ASAP7_75t_L

# Driver pin of a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock input pin of a tree cell: a buffer, an inverter or a clock gate
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A buffer between a net and some of its loads. Database edits keep the
# resizer's parasitics out of it, which stopped insert_buffer with EST-0104
# after the macro pins were joined.
proc add_buffer {cell name feed loads x y} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  return $inst
}

proc sta_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Clock port at the root of a net, through buffers and gates
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock gate above a leaf, through buffers, or NULL
proc leaf_gate {net} {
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
    set net [[clock_input $inst] getNet]
  }
}

# Register and macro clock pins of core_clk
proc core_sinks {} {
  set sinks {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [clock_root $net] ne "core_clk"} {
      continue
    }
    lappend sinks $iterm
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Macro clock buffers
# ----------------------------------------------------------------------------

# Each fakeram gets a buffer of its own at its clock pin, fed from the branch
# of the nearest register leaf that no clock gate drives. The balancing
# passes then set its time.
estimate_parasitics -placement
set register_leaves {}
foreach iterm [core_sinks] {
  if {[leaf_gate [$iterm getNet]] eq "NULL"} {
    dict set register_leaves [[$iterm getNet] getName] [$iterm getNet]
  }
}

foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best_net  NULL
  set best_dist 1e12
  dict for {name leaf} $register_leaves {
    set driver [net_driver $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$dist < $best_dist && [is_buffer [$driver getInst]]} {
      set best_dist $dist
      set best_net  $leaf
    }
  }
  if {$best_net eq "NULL"} {
    error "cts_balance.tcl: no register leaf for [[$iterm getInst] getName]"
  }
  # The feed is taken far enough up the free branch that the macro arrives
  # ahead of its target and the passes below only add delay.
  set wanted [expr {[late_arrival [net_driver $best_net]] - 2 * $macro_lead - 40.0}]
  set feed   [[clock_input [[net_driver $best_net] getInst]] getNet]
  while {1} {
    set upper [net_driver $feed]
    if {$upper eq "NULL" || ![is_buffer [$upper getInst]] || [late_arrival $upper] <= $wanted} {
      break
    }
    set feed [[clock_input [$upper getInst]] getNet]
  }
  set name [string map {/ _} [[$iterm getInst] getName]]
  add_buffer $macro_cell clkmacro_$name $feed [list $iterm] [expr {$pin_x - 3 * $micron}] $pin_y
  puts [format "macro %-28s fed from %-34s %6.1f um" [[$iterm getInst] getName] [$feed getName] \
    [expr {$best_dist / double($micron)}]]
}

# Late arrivals at each leaf net: {net {{time is_macro} ...}}
proc leaf_arrivals {} {
  set leaves {}
  foreach iterm [core_sinks] {
    set macro [[[$iterm getInst] getMaster] isBlock]
    dict lappend leaves [[$iterm getNet] getName] [list [late_arrival $iterm] $macro]
  }
  return $leaves
}

# ----------------------------------------------------------------------------
# Balancing passes
# ----------------------------------------------------------------------------

set delays  0
set target  ""
set step    $::env(UOP_CLOCK_DELAY_STEP_PS)
set delayed {}
for {set pass 1} {$pass <= $::env(UOP_CLOCK_BALANCE_PASSES)} {incr pass} {
  estimate_parasitics -placement

  # Mean arrival of each leaf
  set leaves {}
  dict for {name times} [leaf_arrivals] {
    set sum   0.0
    set macro 0
    foreach entry $times {
      set sum   [expr {$sum + [lindex $entry 0]}]
      set macro [expr {$macro || [lindex $entry 1]}]
    }
    dict set leaves $name [list [expr {$sum / [llength $times]}] $macro]
  }

  # The target is held from the first pass, a high percentile of the
  # register leaves, because the late leaves can only wait for the rest.
  if {$target eq ""} {
    set times {}
    dict for {name entry} $leaves {
      if {![lindex $entry 1]} {
        lappend times [lindex $entry 0]
      }
    }
    set times  [lsort -real $times]
    set index  [expr {int(($::env(UOP_CLOCK_TARGET_PCT) / 100.0) * ([llength $times] - 1))}]
    set target [lindex $times $index]
    puts [format "balance target %.1f ps, leaves %d, earliest %.1f, latest %.1f" \
      $target [llength $times] [lindex $times 0] [lindex $times end]]
  }

  # Late branches
  # Buffers that feed only late leaves are swapped to SLVT, once. Each leaf
  # is walked up to the root and counted at every buffer above it.
  if {$pass == 1} {
    set below   {}
    set behind  {}
    dict for {name entry} $leaves {
      lassign $entry time macro
      set is_late [expr {!$macro && $time - $target > $tolerance}]
      set net     [$block findNet $name]
      while {1} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
          break
        }
        set inst [$driver getInst]
        dict incr below  $inst
        dict incr behind $inst $is_late
        set net [[clock_input $inst] getNet]
      }
    }
    set swapped 0
    dict for {inst count} $below {
      if {[dict get $behind $inst] == $count} {
        set faster [string map {_ASAP7_75t_L _ASAP7_75t_SL _ASAP7_75t_R _ASAP7_75t_SL} [[$inst getMaster] getName]]
        set master [[ord::get_db] findMaster $faster]
        if {$master ne "NULL" && $faster ne [[$inst getMaster] getName]} {
          $inst swapMaster $master
          incr swapped
        }
      }
    }
    puts "balance: $swapped buffers of late branches swapped to SLVT"
    estimate_parasitics -placement
  }

  # Delay per buffer, from the leaves delayed in the pass before
  if {[dict size $delayed] > 0} {
    set sum   0.0
    set added 0
    dict for {name entry} $delayed {
      lassign $entry before count
      if {[dict exists $leaves $name]} {
        set sum   [expr {$sum + [lindex [dict get $leaves $name] 0] - $before}]
        incr added $count
      }
    }
    if {$added > 0} {
      set step [expr {min(60.0, max(15.0, $sum / $added))}]
    }
  }
  set delayed {}
  puts [format "balance pass %d: %.1f ps a delay buffer" $pass $step]

  # Delay above a clock gate
  # A gate whose leaves are all early gets their common delay ahead of its
  # clock pin, not below it. The gate is then clocked later too, which gives
  # the gating checks of ren_ready and the stream enables their time.
  set below_gate {}
  dict for {name entry} $leaves {
    lassign $entry time macro
    set gate [leaf_gate [$block findNet $name]]
    if {!$macro && $gate ne "NULL"} {
      dict lappend below_gate [$gate getName] [expr {$target - $time}]
    }
  }
  set handled {}
  set gated   0
  dict for {gate_name shortfalls} $below_gate {
    set least [tcl::mathfunc::min {*}$shortfalls]
    set count [expr {int($least / $step)}]
    if {$least <= $tolerance || $count < 1} {
      continue
    }
    set gate  [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      add_buffer $delay_cell clkdelay_$delays [$input getNet] [list $input] $x $y
      incr delays
    }
    dict set handled $gate_name 1
    incr gated
  }

  set early 0
  set late  0
  set worst 0.0
  dict for {name entry} $leaves {
    lassign $entry time macro
    set error [expr {$time - ($macro ? $target - $macro_lead : $target)}]
    set worst [expr {max($worst, abs($error))}]
    set driver [net_driver [$block findNet $name]]
    set input  [clock_input [$driver getInst]]
    if {$input eq "NULL"} {
      continue
    }

    if {$error > $tolerance} {
      incr late
      continue
    }
    if {$error >= -$tolerance} {
      continue
    }
    set gate [leaf_gate [$block findNet $name]]
    if {$gate ne "NULL" && [dict exists $handled [$gate getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set count [expr {max(1, int(-$error / $step))}]
    dict set delayed $name [list $time $count]
    for {set index 0} {$index < $count} {incr index} {
      add_buffer $delay_cell clkdelay_$delays [$input getNet] [list $input] $x $y
      incr delays
    }
    incr early
  }
  puts [format "balance pass %d: worst leaf %.1f ps off, %d gates and %d leaves delayed, %d late" \
    $pass $worst $gated $early $late]
  if {$early + $gated == 0} {
    break
  }
}
puts [format "balance: %d delay buffers" $delays]
