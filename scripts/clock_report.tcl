# ============================================================================
# clock_report.tcl : insertion delay and skew at one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set db_path $::env(CHECK_DB)
if {![file exists $db_path]} {
  error "clock_report.tcl: no database $db_path"
}
set stem [file rootname $db_path]
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $db_path
read_sdc $stem.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNERS)

if {[file exists $stem.spef]} {
  read_spef $stem.spef
  set parasitics "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Port registers
# The registers that an input reaches or an output comes from, without the
# clock gates, the reset and scan paths and the macros.
set quiet {core_rst_n rp_rst_n scan_en}
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {$name ni $quiet && ![string match scan_in* $name]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend outputs $port
  }
}
set port_cells {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
                     [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# Arrival of the rising edge at a clock pin, midway between early and late
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($late + $early) / 2.0}]
}

# Clock pins by group
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell   [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "clock_report.tcl: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set clock [get_name [lindex $clocks 0]]
  set time  [arrival $pin]
  if {$time eq ""} {
    error "clock_report.tcl: no arrival at [get_full_name $pin]"
  }
  if {[string match fakeram* $master]} {
    dict lappend groups "$clock macros" $time
    continue
  }
  dict lappend groups "$clock registers" $time
  if {[dict exists $port_cells [get_full_name $cell]]} {
    dict lappend groups "$clock ports" $time
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Report
puts "clock report: $db_path, corner $corner, $parasitics"
puts [format "%-22s %6s %8s %8s %8s %8s %9s" group count min mean max spread "off mean"]
set misses 0
foreach clock {core_clk rp_clk} period {1176.0 5000.0} {
  if {![dict exists $groups "$clock registers"]} {
    error "clock_report.tcl: $clock reaches no register"
  }
  set center [mean [dict get $groups "$clock registers"]]
  set window [expr {max(30.0, 0.05 * $period)}]
  foreach kind {registers ports macros} {
    set key "$clock $kind"
    if {![dict exists $groups $key]} {
      continue
    }
    set values [dict get $groups $key]
    set low    [tcl::mathfunc::min {*}$values]
    set high   [tcl::mathfunc::max {*}$values]
    set off    [expr {max($high - $center, $center - $low)}]
    puts [format "%-22s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $key [llength $values] \
      $low [mean $values] $high [expr {$high - $low}] $off]
    if {$kind eq "ports" && $off > $window} {
      puts [format "MISS %s: a port register lies %.1f ps from the mean, over %.1f ps" $clock $off $window]
      incr misses
    }
  }
}

if {$misses > 0} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
