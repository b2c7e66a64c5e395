name,figure,value
pfu,bench_fault_latency_cycles,6
pfu,bench_forward_latency_cycles,2
pfu,bench_lookup_interval_cycles,2
pfu,bench_resolution_interval_cycles,4
pfu,cell_area_um2,6202.51
pfu,core_area_um2,22120.5
pfu,die_area_um2,23462.4
pfu,excepted_endpoints,17224
pfu,exceptions,15
pfu,hold_slack_ns,0.00981
pfu,max_delays_ns,11
pfu,period_ns,1
pfu,power_mw,81.3664
pfu,setup_slack_ns,0.025337
pfu,synth_cells,32312
pfu,timed_endpoints,36370
pfu,wire_length_um,454775
