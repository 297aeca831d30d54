name,figure,value
groyne-base,bench_iteration_cycles,1728
groyne-base,bench_rows_per_cycle,64
groyne-base,bench_sector_load_cycles,4608
groyne-base,cell_area_um2,12504.5
groyne-base,core_area_um2,85452.2
groyne-base,die_area_um2,88573.5
groyne-base,excepted_endpoints,328
groyne-base,exceptions,20
groyne-base,hold_slack_ns,0.004904
groyne-base,iteration_edges,110592
groyne-base,max_delays_ns,10.8888
groyne-base,period_ns,0.8888
groyne-base,power_mw,83.7469
groyne-base,setup_slack_ns,0.044425
groyne-base,synth_cells,51923
groyne-base,timed_endpoints,81657
groyne-base,wire_length_um,1.46425e+06
groyne-bins,bench_iteration_cycles,1728
groyne-bins,bench_rows_per_cycle,64
groyne-bins,bench_sector_load_cycles,4608
groyne-bins,cell_area_um2,13068.3
groyne-bins,core_area_um2,85452.2
groyne-bins,die_area_um2,88573.5
groyne-bins,excepted_endpoints,336
groyne-bins,exceptions,20
groyne-bins,hold_slack_ns,0.004599
groyne-bins,iteration_edges,110592
groyne-bins,max_delays_ns,10.8888
groyne-bins,period_ns,0.8888
groyne-bins,power_mw,84.7402
groyne-bins,setup_slack_ns,0.045151
groyne-bins,synth_cells,55793
groyne-bins,timed_endpoints,82939
groyne-bins,wire_length_um,1.52483e+06
