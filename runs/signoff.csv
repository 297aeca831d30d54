name,figure,value
groyne-base,bench_iteration_cycles,1728
groyne-base,bench_rows_per_cycle,64
groyne-base,bench_sector_load_cycles,4608
groyne-base,cell_area_um2,12149.4
groyne-base,core_area_um2,85452.2
groyne-base,die_area_um2,88573.5
groyne-base,excepted_endpoints,328
groyne-base,exceptions,20
groyne-base,hold_slack_ns,0.001706
groyne-base,iteration_edges,110592
groyne-base,max_delays_ns,10.8888
groyne-base,period_ns,0.8888
groyne-base,power_mw,123.218
groyne-base,setup_slack_ns,0.046096
groyne-base,synth_cells,52038
groyne-base,timed_endpoints,79537
groyne-base,wire_length_um,1.52595e+06
