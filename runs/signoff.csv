name,figure,value
topo_sector,bench_event_cycles,262
topo_sector,cell_area_um2,21144.7
topo_sector,core_area_um2,42869.7
topo_sector,die_area_um2,44764.1
topo_sector,excepted_endpoints,80
topo_sector,exceptions,14
topo_sector,hold_slack_ns,0.008004
topo_sector,max_delays_ns,1.3
topo_sector,period_ns,1.111
topo_sector,power_mw,148.873
topo_sector,setup_slack_ns,0.062577
topo_sector,synth_cells,126961
topo_sector,timed_endpoints,106648
topo_sector,wire_length_um,911365
topo_top,bench_event_cycles,262
topo_top,bench_latency_cycles,541
topo_top,bench_workload_end_ns,55888
topo_top,bench_workload_start_ns,39713
topo_top,cell_area_um2,4497.14
topo_top,core_area_um2,428272
topo_top,die_area_um2,434726
topo_top,excepted_endpoints,100
topo_top,exceptions,8
topo_top,hold_slack_ns,0.00998
topo_top,max_delays_ns,0.9
topo_top,period_ns,1.111
topo_top,power_mw,1201.76
topo_top,setup_slack_ns,0.16318
topo_top,synth_cells,19659
topo_top,timed_endpoints,26530
topo_top,wire_length_um,416281
