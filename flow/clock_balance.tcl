# ==============================================================================
# clock_balance.tcl : clock tree balanced on globally routed estimates
# ==============================================================================
#
# A session of its own between the tree and global routing: the level is
# routed globally, early sinks are delayed (flow/routed_balance.tcl), and the
# database is written for the global-route stage, which routes it afresh. A
# resizer repair in the same session as the balance stopped with EST-0104
# (inconsistent parasitics state).

source flow/timing_session.tcl
source flow/routed_balance.tcl
load_timing_session $out/6_cts.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(CLOCK_ROUTING_LAYERS)
set_layer_adjustments

global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_sink_spread clk [list $slow $fast] $reports/6_balance_before.rpt
report_timing_files $reports/6_balance_before

for { set pass 1 } { $pass <= $::env(ROUTED_BALANCE_PASSES) } { incr pass } {
  global_route -start_incremental
  set delayed [balance_pass clk $::env(ROUTED_BALANCE_WINDOW) $::env(ROUTED_BALANCE_SRAM_LEAD) \
    $::env(ROUTED_BALANCE_CELL) clock_trunk]
  if { $delayed > 0 } {
    global_connect
    join_fence_groups
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  if { $delayed == 0 } {
    break
  }
}
report_sink_spread clk [list $slow $fast] $reports/6_balance_after.rpt
report_timing_files $reports/6_balance_after
check_placement -verbose
write_db $out/6_cts_balanced.odb
