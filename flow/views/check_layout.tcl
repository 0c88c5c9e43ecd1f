# ============================================================================
# check_layout.tcl : LEF abstract and GDS against the database
# ============================================================================

set misses 0

proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

read_db $::env(VIEWS_INPUT)
set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

set lef $::env(VIEWS_DIR)/uop_cache.lef
if {[catch {read_lef -library $lef} message]} {
  miss "$lef does not read: $message"
} else {
  set master [[ord::get_db] findMaster uop_cache]
  if {$master eq "NULL"} {
    miss "$lef has no macro uop_cache"
  } else {
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      miss [format "macro size %.3f x %.3f um, die %.3f x %.3f um" \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
        [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    }

    set pins 0
    foreach bterm [$block getBTerms] {
      set mterm [$master findMTerm [$bterm getName]]
      if {$mterm eq "NULL" || ![llength [$mterm getMPins]]} {
        miss "port [$bterm getName] has no pin in the abstract"
      } else {
        incr pins
      }
    }
    if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
      miss "abstract has [llength [$master getMTerms]] pins, block [llength [$block getBTerms]] ports"
    }
    puts [format "LEF   %d of %d ports, %.3f x %.3f um" $pins [llength [$block getBTerms]] \
      [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }
}

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# OpenROAD reads no GDS, so KLayout's Python module lists the top cells.
set gds $::env(VIEWS_DIR)/uop_cache.gds
set program {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
tops = layout.top_cells()
box = tops[0].dbbox()
print(" ".join(cell.name for cell in tops), box.left, box.bottom, box.right, box.top)
}
if {[catch {exec python3 -c $program $gds} found]} {
  miss "$gds does not read: [lindex [split $found \n] end]"
} else {
  set tops  [lrange $found 0 end-4]
  set box   [lrange $found end-3 end]
  set outer [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
                  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set shown [lrange $tops 0 2]
  if {[llength $tops] > 3} {
    lappend shown "and [expr {[llength $tops] - 3}] more"
  }
  if {$tops ne "uop_cache"} {
    miss "GDS top cells are [join $shown {, }], not uop_cache alone"
  }
  lassign $box left bottom right top
  lassign $outer die_left die_bottom die_right die_top
  if {$left < $die_left - 0.001 || $bottom < $die_bottom - 0.001 ||
      $right > $die_right + 0.001 || $top > $die_top + 0.001} {
    miss "GDS extent {$box} um leaves the die {$outer} um"
  }
  puts "GDS   top cell [join $shown {, }], extent {$box} um in die {$outer} um"
}

if {$misses} {
  error "$misses layout view checks failed"
}
puts "layout views pass"
