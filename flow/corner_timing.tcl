# ==============================================================================
# corner_timing.tcl : final timing with one corner loaded
# ==============================================================================

# Sign-off times each corner in a session of its own, so the ECO's figures
# are read back the same way: one corner's views, its scaled SPEF, the
# constraints and propagated clocks.
source flow/common.tcl
source flow/eco_nets.tcl

set corner $::env(CORNER)
if { [string match fast* $corner] } {
  use_nominal_fast_view $corner
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $out/9_final.odb
read_spef $out/9_final_$corner.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

set side [expr { [string match slow* $corner] ? "max" : "min" }]
set channel [open $reports/9_final_${corner}_alone.rpt w]
puts $channel [format "%-22s %-4s WNS %8.3f  TNS %10.3f" $corner $side \
  [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
close $channel
report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/9_final_${corner}_alone_paths.rpt
