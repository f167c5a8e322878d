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
