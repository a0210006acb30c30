name,figure,value
moose_tdl,bench_latency_cycles,14
moose_tdl,bench_sustained_vectors_per_cycle,1
moose_tdl,cell_area_um2,288201
moose_tdl,core_area_um2,6.69448e+06
moose_tdl,die_area_um2,6.7933e+06
moose_tdl,excepted_endpoints,2240
moose_tdl,exceptions,20
moose_tdl,hold_slack_ns,0.072574
moose_tdl,max_delays_ns,68.51
moose_tdl,period_ns,8.51
moose_tdl,power_mw,292.29
moose_tdl,setup_slack_ns,0.289966
moose_tdl,synth_cells,15687
moose_tdl,timed_endpoints,9738
moose_tdl,wire_length_um,1.89578e+06
tdl_path,bench_latency_cycles,14
tdl_path,bench_sustained_vectors_per_cycle,1
tdl_path,cell_area_um2,346472
tdl_path,core_area_um2,1.29767e+06
tdl_path,die_area_um2,1.34329e+06
tdl_path,excepted_endpoints,0
tdl_path,exceptions,4
tdl_path,hold_slack_ns,0.022167
tdl_path,period_ns,8.51
tdl_path,power_mw,66.1742
tdl_path,setup_slack_ns,0.141104
tdl_path,synth_cells,21750
tdl_path,timed_endpoints,7126
tdl_path,wire_length_um,1.30174e+06
