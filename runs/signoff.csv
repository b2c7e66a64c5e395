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
pfu,power_mw,81.3117
pfu,setup_slack_ns,0.025337
pfu,synth_cells,32312
pfu,timed_endpoints,36370
pfu,wire_length_um,454775
pfu-range,bench_fault_latency_cycles,6
pfu-range,bench_forward_latency_cycles,2
pfu-range,bench_lookup_interval_cycles,2
pfu-range,bench_range_interval_cycles,77.065
pfu-range,bench_resolution_interval_cycles,4
pfu-range,cell_area_um2,6832.25
pfu-range,core_area_um2,22120.5
pfu-range,die_area_um2,23462.4
pfu-range,excepted_endpoints,17752
pfu-range,exceptions,15
pfu-range,hold_slack_ns,0.011485
pfu-range,max_delays_ns,11
pfu-range,period_ns,1
pfu-range,power_mw,82.0283
pfu-range,setup_slack_ns,0.030194
pfu-range,synth_cells,36173
pfu-range,timed_endpoints,37645
pfu-range,wire_length_um,515996
