# ============================================================================
# path_report.tcl : placed timing by path class
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

proc worst {title args} {
  puts "\n==== $title"
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 {*}$args
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

puts "\n==== totals, setup at slow and hold at fast"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

set link  [get_cells u_link/u_macro]
set tags  [get_cells {u_tag0/u_macro u_tag1/u_macro}]
set data  [get_cells u_data_b*_m*/u_macro]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {core_rst_n rp_rst_n}} {
    lappend inputs $port
  }
}

worst "register to register" -from [all_registers] -to [all_registers]
worst "reset"       -from [get_ports core_rst_n]
worst "link loop"   -from $link -to [concat $data $link]
worst "tag compare" -from $tags
worst "compaction"  -from $data
worst "input ports" -from $inputs
worst "output ports" -to [all_outputs]
worst "refill"      -from [get_cells u_refill_pipe/stage_one*]
worst "register port crossing" -from [get_clocks rp_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Failing endpoints by start
# ----------------------------------------------------------------------------

puts "\n==== failing setup endpoints at the slow corner"
foreach {title from} [list "from registers" [all_registers] "from core_rst_n" [get_ports core_rst_n] \
                           "from other inputs" $inputs] {
  set total 0.0
  set count 0
  foreach path [find_timing_paths -from $from -path_delay max -scenes slow -slack_max 0 \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
    incr count
  }
  puts [format "  %-18s %6d endpoints  %10.1f ps" $title $count $total]
}

# ----------------------------------------------------------------------------
# Endpoints by unit
# ----------------------------------------------------------------------------

puts "\n==== worst setup slack by endpoint unit"
foreach unit {u_fetch_lookup u_valid_array u_context_table u_stream_ctrl u_xbar_slice0 u_xbar_slice1
              u_xbar_slice2 u_xbar_slice3 u_deliver u_line_builder u_decode_queue u_cracker
              u_rp_if u_refill_pipe} {
  set pins [get_pins -quiet $unit/*/D]
  if {![llength $pins]} {
    continue
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -scenes slow] 0]
  if {$path ne ""} {
    puts [format "  %-16s %8.1f ps" $unit [sta::time_sta_ui [$path slack]]]
  }
}
