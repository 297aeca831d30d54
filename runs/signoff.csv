name,figure,value
groyne-base,bench_iteration_cycles,1728
groyne-base,bench_rows_per_cycle,64
groyne-base,bench_sector_load_cycles,4608
groyne-base,cell_area_um2,12120.1
groyne-base,core_area_um2,85452.2
groyne-base,die_area_um2,88573.5
groyne-base,excepted_endpoints,328
groyne-base,exceptions,20
groyne-base,hold_slack_ns,0.002382
groyne-base,iteration_edges,110592
groyne-base,max_delays_ns,10.8888
groyne-base,period_ns,0.8888
groyne-base,power_mw,123.257
groyne-base,setup_slack_ns,0.004687
groyne-base,synth_cells,50990
groyne-base,timed_endpoints,79199
groyne-base,wire_length_um,1.55224e+06
