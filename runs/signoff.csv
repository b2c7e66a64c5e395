name,figure,value
pfu,bench_fault_latency_cycles,6
pfu,bench_forward_latency_cycles,2
pfu,bench_lookup_interval_cycles,2
pfu,bench_resolution_interval_cycles,4
pfu,cell_area_um2,6084.55
pfu,core_area_um2,22120.5
pfu,die_area_um2,23462.4
pfu,excepted_endpoints,17240
pfu,exceptions,15
pfu,hold_slack_ns,0.012269
pfu,max_delays_ns,11
pfu,period_ns,1
pfu,power_mw,47.0155
pfu,setup_slack_ns,0.028924
pfu,synth_cells,32423
pfu,timed_endpoints,36418
pfu,wire_length_um,471669
pfu-range,bench_fault_latency_cycles,6
pfu-range,bench_forward_latency_cycles,2
pfu-range,bench_lookup_interval_cycles,2
pfu-range,bench_range_interval_cycles,77.443
pfu-range,bench_resolution_interval_cycles,4
pfu-range,cell_area_um2,6569.81
pfu-range,core_area_um2,22120.5
pfu-range,die_area_um2,23462.4
pfu-range,excepted_endpoints,17768
pfu-range,exceptions,15
pfu-range,hold_slack_ns,0.007497
pfu-range,max_delays_ns,11
pfu-range,period_ns,1
pfu-range,power_mw,47.9099
pfu-range,setup_slack_ns,0.017772
pfu-range,synth_cells,36223
pfu-range,timed_endpoints,37693
pfu-range,wire_length_um,512701
