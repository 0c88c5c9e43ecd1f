# ============================================================================
# route.tcl : incremental routing of the touched nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_repair.odb eco_1_start.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl

set block [ord::get_db_block]

# Memory
# Detailed routing of this block takes over 20 GB, and the machine is
# shared, so the stage stops unless enough is free.
set file [open /proc/meminfo]
set meminfo [read $file]
close $file
regexp {MemAvailable:\s+(\d+)} $meminfo -> available_kb
set available_gb [expr {$available_kb / 1048576.0}]
if {$available_gb < $::env(ECO_ROUTE_MIN_FREE_GB)} {
  error [format "route.tcl: %.1f GB free, %s GB needed" $available_gb $::env(ECO_ROUTE_MIN_FREE_GB)]
}

# Global route of the nets without wires
# The router works on the nets that change while it is in incremental
# mode. Each unrouted net is reconnected at one pin to mark it.
proc route_open_nets {block} {
  global_route -start_incremental
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
      continue
    }
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
    incr unrouted
  }
  global_route -end_incremental
  puts "eco route: $unrouted nets routed globally"
}

route_open_nets $block

# Detailed route
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the ECO did not touch, beside a new cell. Such a net loses its wires
# and is routed again with the others.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_5_route_drc.rpt -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
set route_log $::env(LOG_DIR)/eco_5_route_attempt.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 5} {
    error "eco route: detailed_route stopped: $message"
  }
  set file [open $route_log]
  set text [read $file]
  close $file
  set freed 0
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco route: pin $pin of DRT-1231 not found"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      puts "eco route: [$net getName] loses its wires for pin $pin"
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {$freed == 0} {
    error "eco route: DRT-1231 without a routed net to free"
  }
  route_open_nets $block
}

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr open
  }
}
puts "eco route: $open nets without wires after detailed routing"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect

# Cells against the start
# Fill is left out, as it is placed anew around the new cells.
set start {}
set file [open $::env(RESULTS_DIR)/eco_1_start.txt]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell"} {
    dict set start [lindex $fields 1] [lrange $fields 3 4]
  }
}
close $file
set added 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    incr kept
    if {[dict get $start $name] ne [$inst getLocation]} {
      incr moved
    }
  } elseif {![string match FILLER* [[$inst getMaster] getName]] && ![string match DECAP* [[$inst getMaster] getName]]
            && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr added
  }
}
set removed [expr {[dict size $start] - $kept}]
set changed [expr {$added + $moved}]
puts "eco: $added cells added, $moved moved, $removed removed"
puts "eco: $changed cells added or moved, [expr {$changed <= $::env(ECO_MAX_CELLS) ? "within" : "over"}] the limit of $::env(ECO_MAX_CELLS)"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_1_start.sdc $::env(RESULTS_DIR)/5_route.sdc
