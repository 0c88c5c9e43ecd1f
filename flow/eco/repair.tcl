# ============================================================================
# repair.tcl : timing repair on the nets that the patch touched
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_edit.odb eco_1_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Wires are estimated from placement, so the figures here are estimates.
# The clock is routed on M5, as in the clock tree stage.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Nets that the patch touched, as the edit stage listed them
set touched {}
set file [open $::env(RESULTS_DIR)/eco_3_touched.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set touched $name 1
}
close $file

set new_cells {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "cell"} {
    dict set new_cells [lindex $fields 1] 1
  }
}
close $patch

set start_masters {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    dict set start_masters [$inst getName] [$inst getMaster]
  }
}

# Everything else is held
# Repair may resize the new cells and buffer the touched nets, and nothing
# more. The loads of a touched net stay free, because the resizer cannot put
# a buffer in front of a dont_touch pin (ODB-1211), and any cell of the start
# that repair resizes gets its own master back afterwards.
set free_cells $new_cells
set free_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $touched [$net getName]] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    foreach iterm [$net getITerms] {
      dict set free_cells [[$iterm getInst] getName] 1
    }
    incr free_nets
  } else {
    $net setDoNotTouch 1
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "eco repair: $held_cells cells held, [dict size $new_cells] new cells, [dict size $free_cells] cells and $free_nets nets free"

# Endpoints that the patch reaches
# Repair takes the worst endpoints first, and the start's own misses would
# hold it up. Every endpoint that no touched net reaches is set false for
# the stage.
set reached {}
set frontier {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND CLOCK} && [dict exists $touched [$net getName]]} {
    lappend frontier $net
  }
}
set seen {}
while {[llength $frontier] > 0} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    dict set reached [$bterm getName] 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [regexp {^(SDFH|ICG)} $master]} {
      dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![$inst isBlock] && ![regexp {^(SDFH|ICG)} $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $reached $name]
        && [[$iterm getMTerm] getName] ni {CLK clk}} {
      lappend others $name
    }
  }
}
set other_ports {}
foreach port [all_outputs] {
  if {![dict exists $reached [get_name $port]]} {
    lappend other_ports $port
  }
}
# Pins are found one at a time, because a list of them would quote the
# escaped brackets of the database names once more.
set other_pins {}
foreach name $others {
  lappend other_pins {*}[get_pins -quiet $name]
}
set_false_path -to [concat $other_pins $other_ports]
puts "eco repair: [dict size $reached] endpoints reached, [llength $other_pins] pins and [llength $other_ports] ports set false"

puts "eco repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair
# Buffer removal, pin swaps and cloning would touch cells outside the
# patch, so they are left out. A resizer error leaves the stage with the
# repairs made so far, and the log says so.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7*]
repair_design -verbose
foreach kind {-setup -hold} {
  if {[catch {repair_timing $kind -setup_margin $::env(ECO_SETUP_MARGIN_PS) -hold_margin $::env(ECO_HOLD_MARGIN_PS) \
                -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -skip_size_down -max_passes 100 -verbose} message]} {
    puts "eco repair: repair_timing $kind stopped: $message"
  }
}

# Cells of the start keep their masters, and only the new cells are
# legalized
source $::env(UOP_ROOT)/flow/eco/repair_common.tcl
set restored [eco_repair_finish $block $start_masters "eco repair"]

set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] && ![dict exists $new_cells $name]} {
    incr buffers
  }
}
estimate_parasitics -placement
puts "eco repair: after, $buffers cells added, $restored cells of the start given their masters back"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb
file copy -force $::env(RESULTS_DIR)/eco_1_start.sdc $::env(RESULTS_DIR)/eco_4_repair.sdc
