# ============================================================================
# eco_timing_common.tcl : timing procedures of the timing ECO stages
# ============================================================================

# Extracted wires
# One rule set serves both corners, so one extraction is read into each.
# The extraction drops the router's patches from every wire (run 14's first
# sign-off: 28,642 M2 minimum-area and 23,804 V1 enclosure markers), so it
# runs only in a session that writes no database afterwards:
# eco_timing_extract.tcl before the repair, and eco_timing_release.tcl after
# it has written 5_route.odb.
proc read_extraction {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco.spef
  write_spef $spef
  read_extracted_spef
}

proc read_extracted_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
}

# Register clock pins over the slew target, by leaf net
# The limit of 60 ps holds at TT. The slow corner reads about 5 ps more on
# wire-bound leaves, so the target here leaves that and some margin.
set slew_target 52.0
proc slow_leaves {target} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $target} {
      continue
    }
    dict set leaves [[$iterm getNet] getName] [$iterm getNet]
  }
  return $leaves
}
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Port registers: the registers that an input reaches or an output comes
# from, without the clock gates and the reset and scan-enable paths. Unlike
# scripts/clock_report.tcl this counts the chain ends at scan_in and
# scan_out, as the sign-off command does (run 14: u_rp_if/u_req_sync/q, a
# chain's first register, was over its port-skew limit). Their clock
# arrival is bound by the port-register skew limit. Each name is kept also
# as the database writes it, with its brackets escaped, so that a lookup by
# a database instance's name finds it.
proc port_register_cells {} {
  set quiet {core_rst_n rp_rst_n scan_en}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $quiet} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    set name [get_full_name $cell]
    dict set cells $name 1
    regsub -all {([][])} $name {\\\1} escaped
    dict set cells $escaped 1
  }
  return $cells
}

# Buffers and inverters driven by a tie cell
# Synthesis can leave a constant as a tie cell in one unit that feeds an
# inverter in another (run 14: u_cracker/_10068__42, a TIELO, into the INVx1
# u_decode_queue/_6368_, whose output drives 85 loads at 1.05 ns at SS). The
# resizer does not buffer a constant net, while the slew check times the
# inverter's output. Each such cell is replaced by tie cells of its output
# value and of its own threshold voltage, one at each load, as the platform
# flow's tie repair gives at floorplan; the logic stays as it is. A single
# TIEHIx1 in the inverter's place left 52 of the 85 pins over the 0.32 ns
# limit on run 15's extracted wires (0.41 ns worst at SS). The wires of the
# cell's input and output nets are taken off, so that they are routed
# again. Returns the number of cells replaced.
proc replace_tie_driven_cells {block} {
  set db [ord::get_db]
  set found {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(INV|BUF|HB)[^_]*_ASAP7_75t_([A-Z]+)$} $master_name -> kind vt]} {
      continue
    }
    set in_net NULL
    set out_net NULL
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set in_net $net
      } elseif {[$iterm isOutputSignal]} {
        set out_net $net
      }
    }
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      continue
    }
    set value ""
    foreach iterm [$in_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
        if {[string match TIEHI* $driver]} {
          set value 1
        } elseif {[string match TIELO* $driver]} {
          set value 0
        }
      }
    }
    if {$value eq ""} {
      continue
    }
    if {$kind eq "INV"} {
      set value [expr {!$value}]
    }
    lappend found [list $inst $in_net $out_net $value $vt]
  }
  set count 0
  set ties 0
  foreach item $found {
    lassign $item inst in_net out_net value vt
    set tie_name [expr {$value ? "TIEHIx1_ASAP7_75t_$vt" : "TIELOx1_ASAP7_75t_$vt"}]
    set tie_master [$db findMaster $tie_name]
    if {$tie_master eq "NULL"} {
      error "eco timing: tie cell $tie_name not found"
    }
    set name [$inst getName]
    foreach net [list $in_net $out_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] inst_x inst_y
    odb::dbInst_destroy $inst
    # The first tie keeps the output net and any port on it; each other
    # load gets a net of its own. The legalizer moves each tie off its load.
    set first ""
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      set tie [odb::dbInst_create $block $tie_master eco_tie_$ties]
      $tie setOrient [[$iterm getInst] getOrient]
      $tie setLocation [expr {int($x)}] [expr {int($y)}]
      $tie setPlacementStatus PLACED
      if {$first eq ""} {
        set first [$tie getName]
        set net $out_net
      } else {
        set net [odb::dbNet_create $block eco_tie_net_$ties]
        $iterm disconnect
        $iterm connect $net
      }
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      incr ties
    }
    if {$first eq ""} {
      set tie [odb::dbInst_create $block $tie_master eco_tie_$ties]
      $tie setLocation $inst_x $inst_y
      $tie setPlacementStatus PLACED
      set first [$tie getName]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $out_net
      incr ties
    }
    puts "eco timing: $name, driven by a tie cell, replaced by [llength $loads] $tie_name cells\
      from $first, one at each load of [$out_net getName]"
    incr count
  }
  return $count
}

# Input buffers far from their pins
# The port budgets end at the pin, so an input's first buffer belongs next to
# it. Placement can pull that buffer toward its loads and leave the outside
# driver a long wire (run 20: the buffer of ren_ready 98.6 um from its pin
# over a data macro, 73.7 ps on the port net at global route). Each such
# buffer is set at its pin, inside the core, for the legalization after the
# repair. Clock inputs keep their tree. Returns the names of the moved cells.
proc move_input_buffers {block reach_um} {
  set micron [$block getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set moved  {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    dict set inputs [get_name $port] 1
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {![dict exists $inputs [$bterm getName]] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set inst   [[lindex $loads 0] getInst]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
    if {$distance <= $reach_um} {
      continue
    }
    set new_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set new_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $new_x $new_y
    puts [format "eco timing: input buffer %s of %s moved from %.1f um to its pin" \
      [$inst getName] [$bterm getName] $distance]
    lappend moved [$inst getName]
  }
  return $moved
}

# Clock delay ahead of late-enabled clock gates
# A gate's clock pin sits ahead of its own subtree, so the gating check of
# an enable that comes late from a port (ren_ready into the skid and output
# gates) has less time than the registers below the gate (run 20: gates
# clocked 545 ps after the edge). Where that check misses the margin, delay
# cells go ahead of the gate's clock pin, which moves the gate and its
# leaves later together. The delay is bounded by the setup slack of the
# paths that the leaves launch and by the hold slack at the leaves' inputs
# whose setup slack could not pay for a hold cell; the other inputs, such as
# scan inputs, get their hold cells from the repair after this. Port
# registers below a gate are held to the port-skew limit (5% of the period,
# 58.8 ps, from the mean arrival of the port registers), so with them the
# delay also stops where the latest of them would lie 35 ps after that mean.
# Returns the number of gates delayed.
proc gate_leaves {gate} {
  set leaves {}
  set nets {}
  set output [$gate findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend nets [$output getNet]
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

proc delay_gate_clocks {block setup_margin hold_margin} {
  set delay_cell BUFx2_ASAP7_75t_R
  set step       25.0
  set step_most  30.0
  set port_cells [port_register_cells]
  set port_skew  35.0
  set delayed    0

  # Mean clock arrival of the core_clk port registers, in ps
  set sum   0.0
  set count 0
  foreach name [dict keys $port_cells] {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] == 1 && [string first "\\" $name] < 0} {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && [lindex [get_property $pin clocks] 0] ne "" && [get_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
  }
  set port_mean [expr {$count > 0 ? $sum / $count : 0.0}]

  # The paths are read before any edit, which would leave them stale.
  set misses {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 500 -endpoint_path_count 1] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    set gate  [$iterm getInst]
    if {[string match ICG* [[$gate getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"
        && ![dict exists $misses [$gate getName]]} {
      dict set misses [$gate getName] [expr {$setup_margin - [get_property $path slack]}]
    }
  }

  dict for {gate_name need} $misses {
    set gate [$block findInst $gate_name]

    # Room on the leaves
    set launch_room 1e9
    set hold_room   1e9
    set port_room   1e9
    foreach leaf [gate_leaves $gate] {
      if {[dict exists $port_cells [$leaf getName]]} {
        set clock_pin [get_pins -quiet "[$leaf getName]/CLK"]
        if {[llength $clock_pin] == 1} {
          set port_room [expr {min($port_room, $port_mean + $port_skew - [get_property $clock_pin arrival_max_rise])}]
        } else {
          set port_room 0.0
        }
      }
      foreach pin [$leaf getITerms] {
        if {[$pin getNet] eq "NULL" || [[$pin getNet] getSigType] in {POWER GROUND}} {
          continue
        }
        set sta_pin [get_pins -quiet "[$leaf getName]/[[$pin getMTerm] getName]"]
        if {[llength $sta_pin] != 1} {
          continue
        }
        if {[[$pin getMTerm] getName] eq "CLK"} {
          set launch_room [expr {min($launch_room, [get_property $sta_pin slack_max] - $setup_margin)}]
        } elseif {[$pin isInputSignal] && [get_property $sta_pin slack_max] < 60 + $setup_margin} {
          set hold_room [expr {min($hold_room, [get_property $sta_pin slack_min] - $hold_margin)}]
        }
      }
    }
    set room  [expr {min($launch_room, $hold_room, $port_room)}]
    set count [expr {min(int($need / $step + 0.5), int($room / $step_most))}]
    if {$count < 1} {
      puts [format "eco timing: gate %s misses by %.1f ps, left (launch room %.1f, hold room %.1f, port room %.1f ps)" \
        [$gate getName] $need $launch_room $hold_room $port_room]
      continue
    }

    # Delay cells at the gate
    set clock_pin [$gate findITerm CLK]
    lassign [$gate getLocation] x y
    regsub -all {[/\[\]]} "eco_gate_delay_[$gate getName]" _ stem
    set index 0
    for {set added 0} {$added < $count} {incr added} {
      while {[$block findInst "${stem}_$index"] ne "NULL"} {
        incr index
      }
      set name "${stem}_$index"
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set feed [$clock_pin getNet]
      $clock_pin disconnect
      [$inst findITerm A] connect $feed
      [$inst findITerm Y] connect $net
      $clock_pin connect $net
    }
    puts [format "eco timing: gate %s misses by %.1f ps, %d delay cells ahead of its clock (launch room %.1f, hold room %.1f, port room %.1f ps)" \
      [$gate getName] $need $count $launch_room $hold_room $port_room]
    incr delayed
  }
  return $delayed
}
