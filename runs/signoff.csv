name,figure,value
topo_sector,bench_event_cycles,262
topo_sector,cell_area_um2,17714.9
topo_sector,core_area_um2,34668.8
topo_sector,die_area_um2,36380.5
topo_sector,excepted_endpoints,80
topo_sector,exceptions,14
topo_sector,hold_slack_ns,0.011373
topo_sector,max_delays_ns,1.3
topo_sector,period_ns,1.111
topo_sector,power_mw,138.958
topo_sector,setup_slack_ns,0.0764
topo_sector,synth_cells,95164
topo_sector,timed_endpoints,94430
topo_sector,wire_length_um,728558
topo_top,bench_event_cycles,260
topo_top,bench_latency_cycles,539
topo_top,bench_workload_end_ns,55888
topo_top,bench_workload_start_ns,39713
topo_top,cell_area_um2,5743.59
topo_top,core_area_um2,328224
topo_top,die_area_um2,334155
topo_top,excepted_endpoints,100
topo_top,exceptions,8
topo_top,hold_slack_ns,0.007878
topo_top,max_delays_ns,0.9
topo_top,period_ns,1.111
topo_top,power_mw,1123.79
topo_top,setup_slack_ns,0.073746
topo_top,synth_cells,25242
topo_top,timed_endpoints,29640
topo_top,wire_length_um,513156
