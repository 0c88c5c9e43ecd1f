# ============================================================================
# vt_share.tcl : SLVT share of the standard cells
# ============================================================================

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_DB)]} {
  puts "vt_share: FAIL CHECK_DB is not set"
  exit 1
}
if {![file readable $::env(CHECK_DB)]} {
  puts "vt_share: FAIL no database $::env(CHECK_DB)"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt_share: FAIL $::env(CHECK_DB) holds no block"
  exit 1
}

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------

# Taps, fill and decaps have only supply pins. They are left out, as in the
# sign-off cell count, because the tap rule and not the logic sets their
# number.
foreach vt {SL L R} {
  set count($vt) 0
  set area($vt)  0.0
}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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
  if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    if {[$master getName] ni $unknown} {
      lappend unknown [$master getName]
    }
    continue
  }
  incr count($vt)
  set area($vt) [expr {$area($vt) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set cells      [expr {$count(SL) + $count(L) + $count(R)}]
set cell_area  [expr {$area(SL) + $area(L) + $area(R)}]
if {[llength $unknown]} {
  puts "vt_share: FAIL masters without an ASAP7 threshold suffix: [join $unknown {, }]"
  exit 1
}
if {!$cells} {
  puts "vt_share: FAIL $::env(CHECK_DB) holds no standard cells"
  exit 1
}

puts "vt_share: $::env(CHECK_DB)"
puts [format "  %-6s %8s %8s %12s %8s" Vt cells share "area (um2)" share]
foreach {vt name} {SL SLVT L LVT R RVT} {
  puts [format "  %-6s %8d %7.1f%% %12.1f %7.1f%%" $name $count($vt) \
          [expr {100.0 * $count($vt) / $cells}] $area($vt) [expr {100.0 * $area($vt) / $cell_area}]]
}
puts [format "  %-6s %8d %8s %12.1f" total $cells "" $cell_area]

# The requirement bounds the share of cells. The area share is reported
# alongside and not judged.
set limit_pct 28.0
set share_pct [expr {100.0 * $count(SL) / $cells}]
if {$share_pct > $limit_pct} {
  puts [format "vt_share: FAIL SLVT %.1f%% of cells, limit %.0f%%" $share_pct $limit_pct]
  exit 1
}
puts [format "vt_share: PASS SLVT %.1f%% of cells, limit %.0f%%" $share_pct $limit_pct]
exit 0
