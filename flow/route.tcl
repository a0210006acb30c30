# ==============================================================================
# route.tcl : detailed route and extracted timing
# ==============================================================================

source flow/timing_session.tcl
source flow/trunk_route.tcl
source flow/eco_nets.tcl

# The Makefile runs this script up to three times. A pass whose markers name
# held trunks takes those trunks' wires off, writes 8_route_reroute.odb and
# ends; the trunk session routes them again round the signal nets as they
# lie, and the next pass goes on from its database.
set route_in [expr { [info exists ::env(ROUTE_SIGNAL_IN)] ? $::env(ROUTE_SIGNAL_IN) : "$out/8_route_trunks.odb" }]
set pass     [expr { [info exists ::env(ROUTE_PASS)] ? $::env(ROUTE_PASS) : 1 }]
set passes   [expr { [info exists ::env(ROUTE_PASSES)] ? $::env(ROUTE_PASSES) : 1 }]
set end_iter [expr { [info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64 }]
load_timing_session $route_in

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The clock trunks were routed alone on the clock layers in a session of
# their own (flow/route_trunks.tcl); the other nets are routed around them.
# The top's signal session had no marker but Recheck markers round held
# trunks from its 17th iteration on, and they rose and fell until an
# iteration stalled on one thread (runs r08 and r09). The router cannot rip
# up a held trunk, so such a trunk goes back to the trunk session.
set report $reports/8_route_drc[expr { $pass > 1 ? "_p$pass" : "" }]
set violations [route_signal_pass $report -droute_end_iter $end_iter -verbose 1]
if { $violations > 0 } {
  set trunks [marker_trunks $report.rpt]
  if { [llength $trunks] > 0 && $pass < $passes } {
    puts "Route pass $pass: $violations markers; trunks routed again in a trunk session: $trunks"
    destroy_wires $trunks
    write_db $out/8_route_reroute.odb
    exit 0
  }
  fail "detailed route left $violations violations, see $report.rpt"
}

tee -file $reports/8_route_antennas.rpt {check_antennas -verbose}

# Extraction drops the router's patches, so the database and the DEF are
# written ahead of it.
write_db $out/8_route.odb
write_def $out/8_route.def

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/8_route.spef
report_timing_files $reports/8_route
write_verilog $out/8_route.v
