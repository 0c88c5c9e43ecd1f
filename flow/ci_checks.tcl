# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of a placed database
# ============================================================================

set misses 0

proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(UOP_CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every pattern of every object query in the SDC must find something.
namespace eval ::ci {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci::$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set flags {}
    set patterns {}
    foreach arg $args {
      if {[string match -* $arg]} {
        lappend flags $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    foreach pattern $patterns {
      if {[catch {::ci::COMMAND {*}$flags $pattern} found] || ![llength $found]} {
        miss "COMMAND $pattern matches nothing"
      }
    }
    return [::ci::COMMAND {*}$args]
  }]
}

# The mode's constraints are read as sign-off reads them.
set ::env(SIGNOFF_MODE) $::env(UOP_CHECK_MODE)
source [file join [file dirname [info script]] .. constraints $::env(UOP_CHECK_MODE).sdc]

set checks {-verbose -no_input_delay -no_output_delay -loops -generated_clocks -no_clock -unconstrained_endpoints}
if {![check_setup {*}$checks]} {
  miss "check_setup reports a port without delay, an unclocked register, an unconstrained endpoint or a loop"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    miss "$name is off the manufacturing grid"
  }
  foreach row [$block getRows] {
    set rowbox [$row getBBox]
    if {[$rowbox xMin] < [$box xMax] && [$rowbox xMax] > [$box xMin] &&
        [$rowbox yMin] < [$box yMax] && [$rowbox yMax] > [$box yMin]} {
      miss "$name overlaps row [$row getName]"
      break
    }
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set box [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
        [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
      miss "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Cells are not yet on their rows after global placement, so the grid is
# checked on its own and each supply pin by its net.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    miss "$net grid: $message"
  }
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr floating
    }
  }
}
if {$floating} {
  miss "$floating supply pins are not on a supply net"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "ci_checks: $misses misses"
exit [expr {$misses > 0}]
