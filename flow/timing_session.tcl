# ==============================================================================
# timing_session.tcl : two-corner session and timing reports of a stage
# ==============================================================================

source flow/common.tcl

# Both corners by default. The ECO loads one corner a session, as sign-off
# times each corner: the SDC's reference pin for the port budgets
# (at_mean_arrival) is then chosen at that corner alone; with both corners
# loaded it chose a pin 86 ps earlier at slow (run o05).
proc load_timing_session { odb { corners {} } } {
  global corner_libs slow fast
  if { $corners == {} } {
    set corners [list $slow $fast]
  }
  load_corner_session $odb $corners
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc summary { file } {
  global slow fast
  set channel [open $file w]
  foreach { scene side } [list $slow max $fast min] {
    set scene_object [sta::find_scene $scene]
    puts $channel [format "%-22s %-4s WNS %8.3f  TNS %10.3f" $scene $side \
      [sta::time_sta_ui [sta::worst_slack_scene $scene_object $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene_object $side]]]
  }
  close $channel
}

proc report_timing_files { prefix } {
  global slow fast
  report_checks -path_delay max -scenes $slow -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes $fast -group_path_count 5 -fields {slew cap fanout} \
    -digits 3 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_drv.rpt
  summary ${prefix}_summary.rpt
}

