# ============================================================================
# reroute.tcl : routing of the nets without wires on a routed database
# ============================================================================

# Sourced by the ECO stages after their edits. The nets without wires are
# routed globally, then in detail while every routed net is held as fixed
# special wiring, and the held nets are released in a later session.

# Global route of the nets without wires
# In a session that starts from a saved database, the incremental global
# route gave a marked net no guides (run 14: no demand at all), while a full
# global route takes 13 s here and writes guides for every net. Only the
# nets without wires use them: the held nets lose theirs while the detailed
# router runs.
proc route_open_nets {block tag} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  global_route
  puts "$tag: $unrouted nets without wires routed globally"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      local_guides $block $net $tag
    }
  }
}

# Guides of a local net
# A net without wires that the global router leaves without guides (run 14,
# second timing ECO round, incremental global route: a net that a new hold
# buffer joined, whose three pins lie within 3 um), if it spans at most
# 30 um, gets the guides that the global router gives a local net: M1 and
# M2 at each pin's global-route cell, and M2 and M3 over the pins' bounding
# box.
proc local_guides {block net tag} {
  set tech [ord::get_db_tech]
  set m1 [$tech findLayer M1]
  set m2 [$tech findLayer M2]
  set m3 [$tech findLayer M3]
  set step [expr {int(0.57 * [$block getDbUnitsPerMicron] + 0.5)}]
  set cells {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "$tag: pin [$iterm getName] of [$net getName] has no shape"
    }
    lappend cells [list [expr {$x / $step}] [expr {$y / $step}]]
  }
  if {[llength [$net getBTerms]] > 0} {
    error "$tag: [$net getName] has neither wires nor global-route guides, and a port"
  }
  set xs [lsort -integer [lmap cell $cells {lindex $cell 0}]]
  set ys [lsort -integer [lmap cell $cells {lindex $cell 1}]]
  set x1 [expr {[lindex $xs 0] * $step}]
  set y1 [expr {[lindex $ys 0] * $step}]
  set x2 [expr {([lindex $xs end] + 1) * $step}]
  set y2 [expr {([lindex $ys end] + 1) * $step}]
  if {$x2 - $x1 > 30 * [$block getDbUnitsPerMicron] || $y2 - $y1 > 30 * [$block getDbUnitsPerMicron]} {
    error "$tag: [$net getName] has neither wires nor global-route guides and spans over 30 um"
  }
  foreach cell $cells {
    lassign $cell cx cy
    set box [odb::Rect]
    $box init [expr {$cx * $step}] [expr {$cy * $step}] [expr {($cx + 1) * $step}] [expr {($cy + 1) * $step}]
    odb::dbGuide_create $net $m1 $m2 $box 0
    odb::dbGuide_create $net $m2 $m3 $box 0
  }
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  odb::dbGuide_create $net $m2 $m2 $box 0
  odb::dbGuide_create $net $m3 $m3 $box 0
  puts "$tag: [$net getName] had no global-route guides and gets local ones"
}

# Nets over the changed cells
# A held net is fixed for the router, so where its M1 or M2 wiring crosses a
# cell that the ECO added or moved, the new pins can be left with no way out
# (run 14, rerun of the first timing ECO round: a slew-repair BUFx12f placed
# under a held M2 wire stayed shorted to it from the router's pass 5 to pass
# 35). The changed cells are the cells whose signal pins all lie on nets
# without wires: the added and resized cells, not the flops of a split
# clock leaf, whose data nets keep their wires. Each
# routed net with an M1 or M2 shape, or a V1 or V2 via, within a row height
# of such a cell loses its wiring and is routed again with the open nets.
# Clock nets stay held: routing them again would move the insertion delay
# of every flop on them.
proc changed_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc unroute_nets_at_changed_cells {block tag} {
  set tech [ord::get_db_tech]
  set halo [expr {int(0.27 * [$block getDbUnitsPerMicron] + 0.5)}]
  set boxes {}
  set changed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $changed [$inst getName]] || ![changed_cell $inst]} {
        continue
      }
      dict set changed [$inst getName] 1
      set bbox [$inst getBBox]
      lappend boxes [list [expr {[$bbox xMin] - $halo}] [expr {[$bbox yMin] - $halo}] \
        [expr {[$bbox xMax] + $halo}] [expr {[$bbox yMax] + $halo}]]
    }
  }
  # Bins of 10 um keep the search local
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend bins "$bx,$by" $box
      }
    }
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set hit 0
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    while {!$hit && [$itr getNextPath $path]} {
      while {!$hit && [$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getBottomLayer] getRoutingLevel] > 2} {
            continue
          }
        } elseif {[[$shape getTechLayer] getRoutingLevel] > 2} {
          continue
        }
        set sx1 [$shape xMin]
        set sy1 [$shape yMin]
        set sx2 [$shape xMax]
        set sy2 [$shape yMax]
        for {set bx [expr {$sx1 / $bin}]} {!$hit && $bx <= $sx2 / $bin} {incr bx} {
          for {set by [expr {$sy1 / $bin}]} {!$hit && $by <= $sy2 / $bin} {incr by} {
            if {![dict exists $bins "$bx,$by"]} {
              continue
            }
            foreach box [dict get $bins "$bx,$by"] {
              lassign $box x1 y1 x2 y2
              if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} {
      lappend unrouted [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$tag: [dict size $changed] changed cells; [llength $unrouted] routed nets over them lose their wiring"
  return $unrouted
}

# Held nets
# The detailed router, run on a routed block, routes again every net that
# has wires in each region of its first pass, not only the nets without
# wires. Each routed net is therefore held while it runs: its shapes are
# copied into special wiring, which the router keeps as fixed, and the net
# is marked special. Its own wiring is detached from it, since the router
# removes the wiring of special nets when it writes its result.
# Segments are copied with their extensions, so the special shapes are
# truncated at their ends (shape type STRIPE). The router stops on a special
# net with global-route guides, and crashes on a special net's pins when it
# writes their access points, so a held net also loses its guides, which no
# later stage reads, and its cell pins for the time of the route (its ports
# stay: the router crashes on a port without a net). The pins are listed in
# the file pin_file, one per line: net, then WIRE and the wiring's number, or
# ITERM and the pin's name.
proc hold_routed_nets {block pin_file} {
  set held 0
  set shapes 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set file [open $pin_file w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::dbWirePathItr]
    $itr begin [$net getWire]
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y STRIPE
        } else {
          set dx [expr {[$shape xMax] - [$shape xMin]}]
          set dy [expr {[$shape yMax] - [$shape yMin]}]
          set direction [expr {$dx >= $dy ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] STRIPE $direction
        }
        incr shapes
      }
    }
    set wire [$net getWire]
    puts $file [list [$net getName] WIRE [$wire getId]]
    $wire detach
    foreach iterm [$net getITerms] {
      puts $file [list [$net getName] ITERM [$iterm getName]]
      $iterm disconnect
    }
    $net setSpecial
    $net clearGuides
    incr held
  }
  close $file
  puts "held $held routed nets as special wiring ($shapes shapes)"
}

# Release, in a session of its own: the router keeps watching the database
# after it has run, and removing the special wiring in its session crashes.
proc release_held_nets {block pin_file tag} {
  set released {}
  set file [open $pin_file]
  while {[gets $file line] >= 0} {
    lassign $line name kind item
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      error "$tag: held net $name not found"
    }
    if {$kind eq "WIRE"} {
      set wire [odb::dbWire_getWire $block $item]
      if {$wire eq "NULL" || [$net getWire] ne "NULL"} {
        error "$tag: wire $item of held net $name not found, or the net has wires"
      }
      $wire attach $net
    } else {
      set term [$block findITerm $item]
      if {$term eq "NULL" || [$term getNet] ne "NULL"} {
        error "$tag: pin $item of held net $name not found or not free"
      }
      $term connect $net
    }
    dict set released $name $net
  }
  close $file
  dict for {name net} $released {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      error "$tag: special net [$net getName] of type [$net getSigType] left after release"
    }
  }
  puts "$tag: [dict size $released] held nets released"
}

# Nets without wires
proc count_open_nets {block} {
  set open 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr open
    }
  }
  return $open
}

# Detailed route
# The routed nets are held while the router runs, and the caller writes the
# database with them held for release_held_nets in a later session. A stop
# on a pin without an access point (DRT-1231) names the pin.
proc reroute_detailed {block route_args route_log pin_file tag} {
  hold_routed_nets $block $pin_file
  if {[catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    set file [open $route_log]
    set text [read $file]
    close $file
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      puts "$tag: pin $pin has no access point"
    }
    error "$tag: detailed_route stopped: $message"
  }
  set open [count_open_nets $block]
  puts "$tag: $open nets without wires after detailed routing"
  if {$open > 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set pins {}
        foreach iterm [$net getITerms] {
          lappend pins [$iterm getName]
        }
        foreach bterm [$net getBTerms] {
          lappend pins [$bterm getName]
        }
        puts "$tag: [$net getName] has no wires, pins $pins"
      }
    }
    error "$tag: $open nets left without wires"
  }
}
