# ==============================================================================
# timing_session.tcl : two-corner session and timing reports of a stage
# ==============================================================================

source flow/common.tcl

set slow slow_1p08V_125C_aged
set fast fast_1p32V_m40C

proc load_timing_session { odb } {
  global corner_libs slow fast
  read_db $odb
  define_corners $slow $fast
  foreach corner [list $slow $fast] {
    foreach lib [dict get $corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_cell_rules
  set_parasitics
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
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

