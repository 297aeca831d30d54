name,figure,value
groyne-base,bench_iteration_cycles,1728
groyne-base,bench_rows_per_cycle,64
groyne-base,bench_sector_load_cycles,4608
groyne-base,cell_area_um2,13198.1
groyne-base,core_area_um2,85452.2
groyne-base,die_area_um2,88573.5
groyne-base,excepted_endpoints,328
groyne-base,exceptions,20
groyne-base,hold_slack_ns,0.005356
groyne-base,iteration_edges,110592
groyne-base,max_delays_ns,10.8888
groyne-base,period_ns,0.8888
groyne-base,power_mw,132.529
groyne-base,setup_slack_ns,0.076342
groyne-base,synth_cells,52003
groyne-base,timed_endpoints,81343
groyne-base,wire_length_um,1.54794e+06
groyne-base-eco,bench_iteration_cycles,1728
groyne-base-eco,bench_rows_per_cycle,64
groyne-base-eco,bench_sector_load_cycles,4608
groyne-base-eco,cell_area_um2,13198.1
groyne-base-eco,core_area_um2,85452.2
groyne-base-eco,die_area_um2,88573.5
groyne-base-eco,excepted_endpoints,328
groyne-base-eco,exceptions,20
groyne-base-eco,hold_slack_ns,0.004652
groyne-base-eco,iteration_edges,110592
groyne-base-eco,max_delays_ns,10.8888
groyne-base-eco,period_ns,0.8888
groyne-base-eco,power_mw,132.545
groyne-base-eco,setup_slack_ns,0.037559
groyne-base-eco,synth_cells,51907
groyne-base-eco,timed_endpoints,81343
groyne-base-eco,wire_length_um,1.54936e+06
groyne-bins,bench_iteration_cycles,1728
groyne-bins,bench_rows_per_cycle,64
groyne-bins,bench_sector_load_cycles,4608
groyne-bins,cell_area_um2,14135
groyne-bins,core_area_um2,85452.2
groyne-bins,die_area_um2,88573.5
groyne-bins,excepted_endpoints,336
groyne-bins,exceptions,20
groyne-bins,hold_slack_ns,0.004317
groyne-bins,iteration_edges,110592
groyne-bins,max_delays_ns,10.8888
groyne-bins,period_ns,0.8888
groyne-bins,power_mw,134.247
groyne-bins,setup_slack_ns,0.029031
groyne-bins,synth_cells,55958
groyne-bins,timed_endpoints,82959
groyne-bins,wire_length_um,1.61814e+06
groyne-bins-eco,bench_iteration_cycles,1728
groyne-bins-eco,bench_rows_per_cycle,64
groyne-bins-eco,bench_sector_load_cycles,4608
groyne-bins-eco,cell_area_um2,14135
groyne-bins-eco,core_area_um2,85452.2
groyne-bins-eco,die_area_um2,88573.5
groyne-bins-eco,excepted_endpoints,336
groyne-bins-eco,exceptions,20
groyne-bins-eco,hold_slack_ns,0.004317
groyne-bins-eco,iteration_edges,110592
groyne-bins-eco,max_delays_ns,10.8888
groyne-bins-eco,period_ns,0.8888
groyne-bins-eco,power_mw,134.252
groyne-bins-eco,setup_slack_ns,0.029031
groyne-bins-eco,synth_cells,55679
groyne-bins-eco,timed_endpoints,82959
groyne-bins-eco,wire_length_um,1.61956e+06
