name,figure,value
topo_sector,bench_event_cycles,262
topo_sector,cell_area_um2,17785
topo_sector,core_area_um2,34557.6
topo_sector,die_area_um2,36283.1
topo_sector,excepted_endpoints,80
topo_sector,exceptions,14
topo_sector,hold_slack_ns,0.012509
topo_sector,max_delays_ns,1.3
topo_sector,period_ns,1.111
topo_sector,power_mw,139.579
topo_sector,setup_slack_ns,0.099831
topo_sector,synth_cells,94683
topo_sector,timed_endpoints,94426
topo_sector,wire_length_um,724813
topo_top,bench_event_cycles,262
topo_top,bench_latency_cycles,539
topo_top,bench_workload_end_ns,55888
topo_top,bench_workload_start_ns,39713
topo_top,cell_area_um2,4911.62
topo_top,core_area_um2,327523
topo_top,die_area_um2,333319
topo_top,excepted_endpoints,100
topo_top,exceptions,8
topo_top,hold_slack_ns,0.007428
topo_top,max_delays_ns,0.9
topo_top,period_ns,1.111
topo_top,power_mw,1127.72
topo_top,setup_slack_ns,0.135477
topo_top,synth_cells,20183
topo_top,timed_endpoints,26762
topo_top,wire_length_um,393221
