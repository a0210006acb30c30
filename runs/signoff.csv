name,figure,value
moose_tdl,cell_area_um2,297012
moose_tdl,core_area_um2,8.54545e+06
moose_tdl,die_area_um2,8.6528e+06
moose_tdl,hold_slack_ns,0.022065
moose_tdl,period_ns,8.51
moose_tdl,power_mw,287.643
moose_tdl,setup_slack_ns,0.339654
moose_tdl,synth_cells,15687
tdl_path,bench_latency_cycles,14
tdl_path,bench_sustained_vectors_per_cycle,1
tdl_path,cell_area_um2,337301
tdl_path,core_area_um2,1.29767e+06
tdl_path,die_area_um2,1.34329e+06
tdl_path,excepted_endpoints,0
tdl_path,exceptions,4
tdl_path,hold_slack_ns,0.073624
tdl_path,period_ns,8.51
tdl_path,power_mw,63.9719
tdl_path,setup_slack_ns,-0.011945
tdl_path,synth_cells,21750
tdl_path,timed_endpoints,7126
tdl_path,wire_length_um,1.32333e+06
