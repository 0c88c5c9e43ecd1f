# ============================================================================
# check_flops.tcl : new flops on clock leaves and scan chains
# ============================================================================

set misses 0

proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input port behind a net through buffers and inverters, or the cell
# that stops the walk, such as a clock gate.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      return "nothing"
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "nothing"
}

# Scan inputs and scan outputs that a net reaches through buffers and
# inverters
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Database, patch and start
# ----------------------------------------------------------------------------

read_db $::env(ECO_CHECK_DB)
set block [ord::get_db_block]
set max_flops $::env(ECO_CHAIN_MAX_FLOPS)

set new_flops {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell" && [string match SDFH* [lindex $fields 2]]} {
    lappend new_flops [lindex $fields 1]
  }
}
close $file

set start_clock_nets {}
set file [open $::env(ECO_START_NETLIST)]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "pin" && [lindex $fields 2] eq "CLK"} {
    dict set start_clock_nets [lindex $fields 4] 1
  }
}
close $file

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_of {}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set loads [scan_loads [$bterm getNet]]
  while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
    set inst [lindex $loads 0 1]
    if {[dict exists $chain_of [$inst getName]]} {
      break
    }
    dict set chain_of [$inst getName] $chain
    incr length
    set loads [scan_loads [[$inst findITerm QN] getNet]]
  }
  if {$loads ne [list [list port "scan_out\[$chain\]"]]} {
    miss "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  dict set lengths $chain $length
}

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------

if {[llength $new_flops] == 0} {
  puts "ok    the patch adds no flop"
}
set scan_enable [source_of [[$block findBTerm scan_en] getNet]]
foreach name $new_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name is not in the database"
    continue
  }
  set before $misses
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [source_of $clock_net]
  if {$clock ne "core_clk"} {
    miss "$name is clocked from $clock, not from the ungated core_clk tree"
  }
  if {![dict exists $start_clock_nets [$clock_net getName]]} {
    miss "$name is on [$clock_net getName], which is no clock leaf of the start"
  }
  if {[source_of [[$inst findITerm SE] getNet]] ne $scan_enable} {
    miss "$name has its scan enable off scan_en"
  }
  if {![dict exists $chain_of $name]} {
    miss "$name is on no scan chain"
    continue
  }
  set chain [dict get $chain_of $name]
  set length [dict get $lengths $chain]
  if {$length > $max_flops} {
    miss "$name joins chain $chain, which holds $length flops, at most $max_flops"
  }
  if {$misses == $before} {
    lassign [$inst getLocation] x y
    lassign [[[driver_of $clock_net] getInst] getLocation] leaf_x leaf_y
    set distance [ord::dbu_to_microns [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
    puts [format "ok    %s on %s (%.1f um from its buffer), chain %d of %d flops" \
            $name [$clock_net getName] $distance $chain $length]
  }
}

if {$misses} {
  puts "check_flops: FAIL $misses misses"
  exit 1
}
puts "check_flops: PASS [llength $new_flops] new flops"
