name,figure,value
tdl_path,cell_area_um2,348105
tdl_path,core_area_um2,1.70884e+06
tdl_path,die_area_um2,1.76e+06
tdl_path,hold_slack_ns,0.006769
tdl_path,period_ns,8.51
tdl_path,power_mw,64.5025
tdl_path,setup_slack_ns,0.108752
tdl_path,synth_cells,21750
