# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains were stitched by location before the tree existed, so most
# neighbours in a chain sit on different branches, and every such hop is a
# shift hold path that derates a 600 ps tree early and late. Each chain
# keeps its flops, ports and last flop, and its flops are put in the order in
# which a depth-first walk of the clock tree meets them, so that neighbours
# share as much of the tree as the chain allows.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Flops of a chain in shift order, each with the net on its SI pin
proc chain_flops {net} {
  set flops {}
  set seen  {}
  while {1} {
    set next    NULL
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq "NULL"} {
      set pending [lassign $pending current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return $flops
    }
    if {[dict exists $seen [$next getName]]} {
      error "scan_reorder.tcl: chain loops at [$next getName]"
    }
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Rank of every clock pin in a depth-first walk from the clock ports
set rank {}
set count 0
foreach port {core_clk rp_clk} {
  set stack [list [[$block findBTerm $port] getNet]]
  while {[llength $stack] > 0} {
    set net   [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set below {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        dict set rank [$inst getName] [incr count]
      } elseif {[is_repeater $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend below [$output getNet]
          }
        }
      }
    }
    lappend stack {*}[lreverse $below]
  }
}

set reordered 0
set hops_before 0
set hops_after  0
set removed 0
for {set chain 0} {$chain < $::env(UOP_SCAN_CHAINS)} {incr chain} {
  set head  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops [chain_flops $head]
  if {[llength $flops] < 2} {
    error "scan_reorder.tcl: chain $chain has [llength $flops] flops"
  }

  # Tree order, the last flop kept last
  set last     [lindex $flops end]
  set ranked   {}
  set previous ""
  foreach flop [lrange $flops 0 end-1] {
    if {![dict exists $rank [$flop getName]]} {
      error "scan_reorder.tcl: [$flop getName] is not reached by the clock tree walk"
    }
    lappend ranked [list [dict get $rank [$flop getName]] $flop]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr hops_before
    }
    set previous $leaf
  }
  set order {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lappend order [lindex $entry 1]
  }
  lappend order $last

  # Rewire every SI pin, the first one to the chain's own input net
  set first_net [[[lindex $flops 0] findITerm SI] getNet]
  set stale {}
  set feed $first_net
  set previous ""
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne $feed} {
      lappend stale [$si getNet]
      $si disconnect
      $si connect $feed
    }
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr hops_after
    }
    set previous $leaf
    set feed [[$flop findITerm QN] getNet]
  }

  # Repeaters left driving nothing
  while {[llength $stale] > 0} {
    set stale [lassign $stale net]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      continue
    }
    set inst  [$driver getInst]
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend stale $input
    }
  }

  if {[llength [chain_flops $head]] != [llength $flops]} {
    error "scan_reorder.tcl: chain $chain lost flops in the reorder"
  }
  incr reordered
}
puts "scan reorder: $reordered chains, leaf changes $hops_before before and $hops_after after, $removed repeaters removed"
