# ============================================================================
# check_floorplan.tcl : placed database against floorplan and scan rules
# ============================================================================

set project [file normalize [file join [file dirname [info script]] ..]]

set misses 0

proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc pass {text} {
  puts "ok    $text"
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# A plain 'export NAME = value' line of the flow settings.
proc setting {name} {
  global project
  set file [open [file join $project flow config.mk]]
  set text [read $file]
  close $file
  if {![regexp -line "^export\\s+$name\\s*:?=\\s*(.*?)\\s*$" $text -> value]} {
    error "check_floorplan.tcl: flow/config.mk sets no $name"
  }
  return $value
}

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
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# What a net feeds through buffers: scan inputs as {flop INST} and output
# ports as {port NAME}.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst   [$iterm getInst]
    set pin    [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match BUF* $master] && $pin eq "A"} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Database and settings
# ----------------------------------------------------------------------------

read_db $::env(UOP_CHECK_DB)
set block [ord::get_db_block]

set die    [$block getDieArea]
set core   [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_r [microns [$core xMax]]
set core_t [microns [$core yMax]]

set halo      [setting UOP_MACRO_HALO_UM]
set channel   [setting UOP_CHANNEL_UM]
set column    [setting UOP_REFILL_COLUMN_UM]
set north     [setting UOP_NORTH_BAND_UM]
set chains    [setting UOP_SCAN_CHAINS]
set max_flops [setting UOP_SCAN_MAX_FLOPS]

set data_w      [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set data_h      [microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set data_top    [expr {$core_t - $north}]
set data_bottom [expr {$data_top - $data_h}]
set pair_width  [expr {2 * ($halo + $data_w) + $channel}]

for {set m 0} {$m < 4} {incr m} {
  set channel_left($m) [expr {$core_x + $column + $m * $pair_width + $halo + $data_w}]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core. Placement buffers may add a little
# to the target that the floorplan was sized for.
set tolerance 3.0
set target    [setting UOP_UTILIZATION]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_r - $core_x) * ($core_t - [microns [$core yMin]])}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - $target) > $tolerance} {
  miss [format "utilization %.1f%%, target %s%% +- %.0f" $utilization $target $tolerance]
} else {
  pass [format "utilization %.1f%%" $utilization]
}

# ----------------------------------------------------------------------------
# Halos, mouths and fences
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  miss "[llength $macros] macros, 12 expected"
}

set keepout_misses 0
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[microns [$box xMin]] - $halo}]
  set y1 [expr {[microns [$box yMin]] - $halo}]
  set x2 [expr {[microns [$box xMax]] + $halo}]
  set y2 [expr {[microns [$box yMax]] + $halo}]
  foreach row [$block getRows] {
    set rowbox [$row getBBox]
    if {[microns [$rowbox xMin]] < $x2 - 0.001 && [microns [$rowbox xMax]] > $x1 + 0.001 &&
        [microns [$rowbox yMin]] < $y2 - 0.001 && [microns [$rowbox yMax]] > $y1 + 0.001} {
      miss "row [$row getName] enters the halo of [$inst getName]"
      incr keepout_misses
      break
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set x [microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]]
  set y [microns [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x > [microns [$box xMin]] - $halo && $x < [microns [$box xMax]] + $halo &&
        $y > [microns [$box yMin]] - $halo && $y < [microns [$box yMax]] + $halo} {
      miss "[$inst getName] lies within the halo of [$macro getName]"
      incr keepout_misses
      break
    }
  }
}
if {!$keepout_misses} {
  pass "no row or cell within $halo um of a macro"
}

for {set m 0} {$m < 4} {incr m} {
  set mouths 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {abs([microns [$box xMin]] - $channel_left($m)) < 0.01 &&
        abs([microns [$box xMax]] - $channel_left($m) - $channel) < 0.01} {
      incr mouths
    }
  }
  if {$mouths != 2} {
    miss "channel $m has $mouths soft blockages at its mouths, 2 expected"
  } else {
    pass "channel $m mouths blocked"
  }
}

# Units in their places
# The fences guide global placement and are gone once the design is
# legalized, so each unit's logic is found by name. Repair buffers may sit
# at the channel mouths and are not counted.
proc unit_outside {pattern x1 y1 x2 y2 {masters .} {except ""}} {
  set members 0
  set outside 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $pattern [$inst getName]] || [regexp {^(BUF|HB)} $master]
        || ![regexp $masters $master] || ($except ne "" && [string match $except [$inst getName]])} {
      continue
    }
    incr members
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $x1 - 0.001 || [microns [$box xMax]] > $x2 + 0.001 ||
        [microns [$box yMin]] < $y1 - 0.001 || [microns [$box yMax]] > $y2 + 0.001} {
      incr outside
    }
  }
  return [list $members $outside]
}

set units {}
for {set m 0} {$m < 4} {incr m} {
  lappend units [list "slice $m" "u_xbar_slice$m/*" \
                   [expr {$channel_left($m) + $halo}] [expr {$channel_left($m) + $channel - $halo}]]
}
lappend units [list "refill stage one" "u_refill_pipe/stage_one*" $core_x [expr {$core_x + $column}]]

# Synthesis names the stage two flops after refill_out.
lappend units [list "refill stage two" "u_refill_pipe/*" [expr {$core_r - $column}] $core_r \
                 {^SDFH} "u_refill_pipe/stage_one*"]

foreach unit $units {
  lassign $unit name pattern x1 x2 masters except
  if {$masters eq ""} {
    set masters .
  }
  lassign [unit_outside $pattern $x1 $data_bottom $x2 $data_top $masters $except] members outside
  if {!$members || $outside} {
    miss "$name: $members cells, $outside outside its column"
  } else {
    pass "$name holds its $members cells"
  }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# The side that the pins face and the half that holds rd_out[0].
#   wrapper          orient  pins   rd_out
set orientation {
  {u_data_b0_m0      R180    east   top}
  {u_data_b0_m1      R180    east   top}
  {u_data_b0_m2      R180    east   top}
  {u_data_b0_m3      R180    east   top}
  {u_data_b1_m0      MX      west   top}
  {u_data_b1_m1      MX      west   top}
  {u_data_b1_m2      MX      west   top}
  {u_data_b1_m3      MX      west   top}
  {u_tag0            MY      east   bottom}
  {u_tag1            R0      west   bottom}
  {u_link            MY      east   bottom}
  {u_template        R0      west   bottom}
}

foreach entry $orientation {
  lassign $entry wrapper orient side half
  set inst ""
  foreach macro $macros {
    if {[string match "$wrapper/*" [$macro getName]]} {
      set inst $macro
    }
  }
  if {$inst eq ""} {
    miss "no macro inside $wrapper"
    continue
  }
  set box  [$inst getBBox]
  set pin  [[$inst findITerm clk] getBBox]
  set data [[$inst findITerm "rd_out\[0\]"] getBBox]
  set pin_side [expr {abs([$pin xMax] - [$box xMax]) < abs([$pin xMin] - [$box xMin]) ? "east" : "west"}]
  set data_half [expr {([$data yMin] + [$data yMax]) / 2 > ([$box yMin] + [$box yMax]) / 2 ? "top" : "bottom"}]
  if {[$inst getOrient] ne $orient || $pin_side ne $side || $data_half ne $half} {
    miss "$wrapper is [$inst getOrient] with pins $pin_side and rd_out at the $data_half"
  } else {
    pass "$wrapper $orient, pins $side, rd_out at the $half"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

set pin_misses 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    miss "$name has no pin"
    incr pin_misses
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }

  set want south
  set within 1
  if {[regexp {^ren_uop\[(\d+)\]$} $name -> bit]} {
    set want north
    set m [expr {($bit % 64) / 16}]
    set within [expr {$x >= $channel_left($m) && $x <= $channel_left($m) + $channel}]
  } elseif {[string match ren_* $name]} {
    set want north
  } elseif {[string match refill_in* $name]} {
    set want west
    set within [expr {$y >= $data_bottom && $y <= $data_top}]
  } elseif {[string match refill_out* $name]} {
    set want east
    set within [expr {$y >= $data_bottom && $y <= $data_top}]
  }
  if {$side ne $want || !$within} {
    miss [format "%s is on the %s edge at (%.2f, %.2f), %s expected" $name $side $x $y $want]
    incr pin_misses
  }
}
if {!$pin_misses} {
  pass "every pin on its interface's edge"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chained 0
set chain_misses 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net  [$port getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      miss "chain $chain breaks after $length flops"
      incr chain_misses
      break
    }
    set next {}
    set ends {}
    foreach load [scan_loads $net] {
      lassign $load kind object
      if {$kind eq "flop"} {
        lappend next $object
      } else {
        lappend ends $object
      }
    }
    if {[llength $next] > 1} {
      miss "chain $chain forks after $length flops"
      incr chain_misses
      break
    }
    if {![llength $next]} {
      if {"scan_out\[$chain\]" ni $ends} {
        miss "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
        incr chain_misses
      }
      break
    }
    set last [lindex $next 0]
    incr length
    if {$length > [llength $flops]} {
      miss "chain $chain loops"
      incr chain_misses
      break
    }
    set clock [clock_root [[$last findITerm CLK] getNet]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set net [[$last findITerm QN] getNet]
  }
  incr chained $length

  if {$length > $max_flops} {
    miss "chain $chain holds $length flops, at most $max_flops"
    incr chain_misses
  }
  if {[llength $clocks] != 1} {
    miss "chain $chain spans clocks: $clocks"
    incr chain_misses
  }
  if {$last ne "" && [regexp {/stage1(\W|$)} [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
    incr chain_misses
  }
  puts [format "      chain %2d  %-8s  %4d flops" $chain [join $clocks] $length]
}

if {$chained != [llength $flops]} {
  miss "$chained of [llength $flops] scan flops are on a chain"
  incr chain_misses
}
if {!$chain_misses} {
  pass "$chains chains hold all [llength $flops] flops"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {[setting MIN_ROUTING_LAYER] ne "M2" || [setting MAX_ROUTING_LAYER] ne "M7"} {
  miss "signal layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], M2 to M7 expected"
} else {
  pass "signal layers M2 to M7"
}

set layer_misses 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {($supply && $layer ne "M9") || (!$supply && $layer ni {M2 M3 M4 M5 M6 M7})} {
        miss "[$bterm getName] has a pin on $layer"
        incr layer_misses
      }
    }
  }
}
# Routed wires are left to the sign-off routing check, which holds signals
# to M7 by the locked limits.
if {!$layer_misses} {
  pass "signal pins on M2 to M7, supply pins on M9"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $misses misses"
exit [expr {$misses > 0}]
