name,figure,value
topo_sector,bench_event_cycles,262
topo_sector,cell_area_um2,17723.7
topo_sector,core_area_um2,34668.8
topo_sector,die_area_um2,36369.9
topo_sector,excepted_endpoints,80
topo_sector,exceptions,14
topo_sector,hold_slack_ns,0.011683
topo_sector,max_delays_ns,1.3
topo_sector,period_ns,1.111
topo_sector,power_mw,138.587
topo_sector,setup_slack_ns,0.059144
topo_sector,synth_cells,94851
topo_sector,timed_endpoints,94448
topo_sector,wire_length_um,729036
topo_top,bench_event_cycles,260
topo_top,bench_latency_cycles,477
topo_top,bench_workload_end_ns,55838
topo_top,bench_workload_start_ns,39713
topo_top,cell_area_um2,7181.51
topo_top,core_area_um2,328187
topo_top,die_area_um2,334065
topo_top,excepted_endpoints,100
topo_top,exceptions,8
topo_top,hold_slack_ns,0.008197
topo_top,max_delays_ns,0.9
topo_top,period_ns,1.111
topo_top,power_mw,1124
topo_top,setup_slack_ns,0.068818
topo_top,synth_cells,32097
topo_top,timed_endpoints,37060
topo_top,wire_length_um,588653
