# ==============================================================================
# route_trunks.tcl : clock trunks detail-routed alone, in a session of their own
# ==============================================================================

source flow/common.tcl
source flow/trunk_route.tcl
load_stage $::env(ROUTE_IN)
set routed [route_trunk_pass $::env(ROUTE_REPORT) -droute_end_iter 64 -verbose 1]
puts "Trunks routed in this session: $routed"
write_db $::env(ROUTE_OUT)
