# ==============================================================================
# route.tcl : detailed route and extracted timing
# ==============================================================================

source flow/timing_session.tcl
load_timing_session $out/7_global_route.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route \
  -output_drc $reports/8_route_drc.rpt \
  -output_maze $reports/8_route_maze.log \
  -droute_end_iter 64 \
  -verbose 1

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
