# ============================================================================
# release.tcl : release of the held nets, fill and cell count
# ============================================================================

# Gives the held nets their wiring and pins back, fills the rows again and
# counts the cells that the ECO added or moved against its start.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/eco_5_route.odb
set block [ord::get_db_block]
source $::env(UOP_ROOT)/flow/eco/reroute.tcl
release_held_nets $block $::env(RESULTS_DIR)/eco_5_held.txt "eco release"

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
