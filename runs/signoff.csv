name,figure,value
groyne-base,bench_iteration_cycles,1728
groyne-base,bench_rows_per_cycle,64
groyne-base,bench_sector_load_cycles,4608
groyne-base,cell_area_um2,12328.4
groyne-base,core_area_um2,85452.2
groyne-base,die_area_um2,88573.5
groyne-base,excepted_endpoints,338
groyne-base,exceptions,20
groyne-base,hold_slack_ns,0.005384
groyne-base,iteration_edges,110592
groyne-base,max_delays_ns,10.8888
groyne-base,period_ns,0.8888
groyne-base,power_mw,83.2884
groyne-base,setup_slack_ns,0.051723
groyne-base,synth_cells,53058
groyne-base,timed_endpoints,81549
groyne-base,wire_length_um,1.45488e+06
groyne-bins,bench_iteration_cycles,1728
groyne-bins,bench_rows_per_cycle,64
groyne-bins,bench_sector_load_cycles,4608
groyne-bins,cell_area_um2,13043.9
groyne-bins,core_area_um2,85452.2
groyne-bins,die_area_um2,88573.5
groyne-bins,excepted_endpoints,348
groyne-bins,exceptions,20
groyne-bins,hold_slack_ns,0.004592
groyne-bins,iteration_edges,110592
groyne-bins,max_delays_ns,10.8888
groyne-bins,period_ns,0.8888
groyne-bins,power_mw,84.861
groyne-bins,setup_slack_ns,0.024535
groyne-bins,synth_cells,55836
groyne-bins,timed_endpoints,82966
groyne-bins,wire_length_um,1.50482e+06
