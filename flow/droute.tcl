# ============================================================================
# droute.tcl : detailed routing with per-pass snapshots and resume
# ============================================================================

# A full route of the block takes longer than one working session, and the
# router writes nothing until it ends. The router is therefore asked to save
# its database after every pass into a leg folder, and a later run resumes
# from the newest pass of the newest leg. A snapshot counts only while the
# digest of the global route that it grew from matches the current one.
#
# A resumed leg does not call the router again. Its first pass would count
# the saved wires as initial routing and, on this block, route every net of
# each region again: a route over run 14's routed database left 1,330,406
# violations after a quarter of the block. The newest snapshot is written as
# the route instead, and the markers that the router left in it go to the
# route stage's checker repair, which routes their signal nets again with
# every other net held.
source $::env(SCRIPTS_DIR)/load.tcl

# The stock loader takes paths below the results folder
set snapshot_root $::env(RESULTS_DIR)/$::env(UOP_DRT_SNAPSHOTS)
set grt_digest [lindex [exec sha1sum $::env(RESULTS_DIR)/5_1_grt.odb] 0]

# Resume point
set resume ""
set legs {}
if {[file exists $snapshot_root/grt.sha1]} {
  set file [open $snapshot_root/grt.sha1]
  set saved_digest [string trim [read $file]]
  close $file
  if {$saved_digest eq $grt_digest} {
    set legs [lsort -dictionary [glob -nocomplain -type d $snapshot_root/leg*]]
  }
}
foreach leg [lreverse $legs] {
  set passes [lsort -dictionary [glob -nocomplain $leg/drt_iter*.odb]]
  if {[llength $passes] > 0} {
    set resume [lindex $passes end]
    break
  }
}

if {$resume eq ""} {
  file delete -force $snapshot_root
  file mkdir $snapshot_root
  set file [open $snapshot_root/grt.sha1 w]
  puts $file $grt_digest
  close $file
  set legs {}
}
set leg $snapshot_root/leg[expr {[llength $legs] + 1}]
file mkdir $leg

if {$resume ne ""} {
  # The router's report of the same pass holds its count of markers
  regexp {drt_iter(\d+)\.odb$} $resume -> pass
  set pass_report [file dirname $resume]/5_route_drc.rpt-$pass.rpt
  if {![file exists $pass_report]} {
    error "Resume from $resume: the router's report of pass $pass is missing"
  }
  set file [open $pass_report]
  set markers [regexp -all -line {^violation type: } [read $file]]
  close $file
  puts "Detailed route resumed from $resume (pass $pass, $markers router markers):\
    written as the route without another router pass; the markers go to the checker repair"
  load_design $::env(UOP_DRT_SNAPSHOTS)/[file tail [file dirname $resume]]/[file tail $resume] 5_1_grt.sdc
  file delete -force $leg
  file copy -force $pass_report $::env(REPORTS_DIR)/5_route_drc.rpt
  if {[check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log]} {
    error "Resume from $resume: antenna violations, which a resumed leg cannot repair"
  }
  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
} else {
  puts "Detailed route from global route"
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]

  # Snapshots, and a DRC report after every pass including the first
  detailed_route_debug -snapshot_dir $leg
  set_debug_level DRT snapshot 1
  set_debug_level DRT report 1

  # Router arguments as the stock stage builds them
  set route_args "-verbose 1 -drc_report_iter_step 1"
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set route_args [concat [list \
    -output_drc $leg/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

  log_cmd detailed_route {*}$route_args

  # Antennas, without snapshots, because each reroute numbers its passes from 0
  set_debug_level DRT snapshot 0
  set_debug_level DRT report 0
  set antenna_passes 0
  while {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && $antenna_passes < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_passes
  }
  file copy -force $leg/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

  if {![design_is_routed]} {
    error "Design has unrouted nets."
  }
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
