# ==============================================================================
# route.tcl : detailed route and extracted timing
# ==============================================================================

source flow/timing_session.tcl
source flow/trunk_route.tcl
load_timing_session $out/8_route_trunks.odb

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The clock trunks were routed alone on the clock layers in a session of
# their own (flow/route_trunks.tcl); the other nets are routed around them.
set violations [route_signal_pass $reports/8_route_drc -droute_end_iter 64 -verbose 1]
if { $violations > 0 } {
  fail "detailed route left $violations violations, see $reports/8_route_drc.rpt"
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
