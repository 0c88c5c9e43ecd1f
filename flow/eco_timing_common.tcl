# ============================================================================
# eco_timing_common.tcl : timing procedures of the timing ECO stages
# ============================================================================

# Extracted wires
# One rule set serves both corners, so one extraction is read into each.
# The extraction drops the router's patches from every wire (run 14's first
# sign-off: 28,642 M2 minimum-area and 23,804 V1 enclosure markers), so it
# runs only in a session that writes no database afterwards:
# eco_timing_extract.tcl before the repair, and eco_timing_release.tcl after
# it has written 5_route.odb.
proc read_extraction {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco.spef
  write_spef $spef
  read_extracted_spef
}

proc read_extracted_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
}

# Register clock pins over the slew target, by leaf net
# The limit of 60 ps holds at TT. The slow corner reads about 5 ps more on
# wire-bound leaves, so the target here leaves that and some margin.
set slew_target 52.0
proc slow_leaves {target} {
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin slew_max] <= $target} {
      continue
    }
    dict set leaves [[$iterm getNet] getName] [$iterm getNet]
  }
  return $leaves
}
proc worst_clock_slew {} {
  set worst 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Port registers: the registers that an input reaches or an output comes
# from, without the clock gates and the reset and scan-enable paths. Unlike
# scripts/clock_report.tcl this counts the chain ends at scan_in and
# scan_out, as the sign-off command does (run 14: u_rp_if/u_req_sync/q, a
# chain's first register, was over its port-skew limit). Their clock
# arrival is bound by the port-register skew limit.
proc port_register_cells {} {
  set quiet {core_rst_n rp_rst_n scan_en}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $quiet} {
      lappend inputs $port
    }
  }
  set cells {}
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    dict set cells [get_full_name $cell] 1
  }
  return $cells
}
