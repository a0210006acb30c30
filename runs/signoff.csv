name,figure,value
moose_tdl,cell_area_um2,297012
moose_tdl,core_area_um2,8.54545e+06
moose_tdl,die_area_um2,8.6528e+06
moose_tdl,hold_slack_ns,0.022065
moose_tdl,period_ns,8.51
moose_tdl,power_mw,287.643
moose_tdl,setup_slack_ns,0.339654
moose_tdl,synth_cells,15687
tdl_path,cell_area_um2,348105
tdl_path,core_area_um2,1.70884e+06
tdl_path,die_area_um2,1.76e+06
tdl_path,hold_slack_ns,0.006769
tdl_path,period_ns,8.51
tdl_path,power_mw,64.5025
tdl_path,setup_slack_ns,0.108752
tdl_path,synth_cells,21750
