# ============================================================================
# utilization.tcl : core utilization and the outline at target
# ============================================================================

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc fail {text} {
  puts "utilization: FAIL $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Database and settings
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)]} {
  fail "CHECK_DB is not set"
}
if {![file readable $::env(CHECK_DB)]} {
  fail "no database $::env(CHECK_DB)"
}
if {![info exists ::env(CHECK_UTIL_MAX)] || ![string is double -strict $::env(CHECK_UTIL_MAX)]} {
  fail "CHECK_UTIL_MAX is not a percentage"
}
set limit_pct $::env(CHECK_UTIL_MAX)

# Floorplan target from the flow settings
set config [file join [file dirname [info script]] .. flow config.mk]
set file [open $config]
set text [read $file]
close $file
if {![regexp -line {^export\s+UOP_UTILIZATION\s*:?=\s*(\S+)\s*$} $text -> target_pct]} {
  fail "flow/config.mk sets no UOP_UTILIZATION"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DB) holds no block"
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area   [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  fail "$::env(CHECK_DB) has no core area"
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Taps have only supply pins and are counted apart from the logic cells, as
# the sign-off figures do. Fill and decaps are left out.
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set cells      0
set placed     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {!$cells || $placed < $cells} {
  fail "$placed of $cells standard cells placed in $::env(CHECK_DB)"
}

set cell_pct  [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
set macro_pct [expr {100.0 * $macro_area / $core_area}]
set used_pct  [expr {$cell_pct + $macro_pct}]

# ----------------------------------------------------------------------------
# Outline at the target
# ----------------------------------------------------------------------------

# The core keeps its width, which the data row sets, and takes its height
# from area. The margins between core and die are kept as they are.
set margin_x      [expr {[microns [$die dx]] - $core_width}]
set margin_y      [expr {[microns [$die dy]] - $core_height}]
set target_area   [expr {($cell_area + $tap_area + $macro_area) / ($target_pct / 100.0)}]
set target_height [expr {$target_area / $core_width}]
set die_bound     [expr {($core_width + $margin_x) * ($target_height + $margin_y)}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "utilization: $::env(CHECK_DB)"
puts [format "  %-28s %10d of %d" "placed standard cells" $placed $cells]
puts [format "  %-28s %10.1f um2" "standard cells" $cell_area]
puts [format "  %-28s %10.1f um2" "taps" $tap_area]
puts [format "  %-28s %10.1f um2" "macros" $macro_area]
puts [format "  %-28s %10.1f um2  (%.3f x %.3f um)" "core" $core_area $core_width $core_height]
puts [format "  %-28s %10.1f um2" "die" [expr {[microns [$die dx]] * [microns [$die dy]]}]]
puts [format "  %-28s %10.1f %%" "cells and taps over core" $cell_pct]
puts [format "  %-28s %10.1f %%" "macros over core" $macro_pct]
puts [format "  %-28s %10.1f %%" "utilization" $used_pct]
puts [format "  %-28s %10.1f um2  (core %.3f x %.3f um at %s%%)" "die_area_um2 bound" \
        $die_bound $core_width $target_height $target_pct]

if {$used_pct > $limit_pct} {
  fail [format "utilization %.1f%%, limit %s%%" $used_pct $limit_pct]
}
puts [format "utilization: PASS %.1f%%, limit %s%%" $used_pct $limit_pct]
exit 0
