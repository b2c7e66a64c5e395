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
pfu-fast,bench_fault_latency_cycles,6
pfu-fast,bench_forward_latency_cycles,2
pfu-fast,bench_lookup_interval_cycles,2
pfu-fast,bench_resolution_interval_cycles,4
pfu-fast,cell_area_um2,6105.29
pfu-fast,core_area_um2,22120.5
pfu-fast,die_area_um2,23462.4
pfu-fast,excepted_endpoints,17246
pfu-fast,exceptions,15
pfu-fast,hold_slack_ns,0.013865
pfu-fast,max_delays_ns,10.952
pfu-fast,period_ns,0.952
pfu-fast,power_mw,49.227
pfu-fast,setup_slack_ns,0.023618
pfu-fast,synth_cells,32447
pfu-fast,timed_endpoints,36423
pfu-fast,wire_length_um,470754
pfu-metal1,bench_fault_latency_cycles,6
pfu-metal1,bench_forward_latency_cycles,2
pfu-metal1,bench_lookup_interval_cycles,2
pfu-metal1,bench_resolution_interval_cycles,4
pfu-metal1,cell_area_um2,6084.55
pfu-metal1,core_area_um2,22120.5
pfu-metal1,die_area_um2,23462.4
pfu-metal1,excepted_endpoints,17246
pfu-metal1,exceptions,15
pfu-metal1,hold_slack_ns,0.012269
pfu-metal1,max_delays_ns,11
pfu-metal1,period_ns,1
pfu-metal1,power_mw,47.0157
pfu-metal1,setup_slack_ns,0.029039
pfu-metal1,synth_cells,32306
pfu-metal1,timed_endpoints,36423
pfu-metal1,wire_length_um,471929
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
pfu-range-fast,bench_fault_latency_cycles,6
pfu-range-fast,bench_forward_latency_cycles,2
pfu-range-fast,bench_lookup_interval_cycles,2
pfu-range-fast,bench_range_interval_cycles,76.951
pfu-range-fast,bench_resolution_interval_cycles,4
pfu-range-fast,cell_area_um2,6632.94
pfu-range-fast,core_area_um2,22120.5
pfu-range-fast,die_area_um2,23462.4
pfu-range-fast,excepted_endpoints,17774
pfu-range-fast,exceptions,15
pfu-range-fast,hold_slack_ns,0.011888
pfu-range-fast,max_delays_ns,10.952
pfu-range-fast,period_ns,0.952
pfu-range-fast,power_mw,50.1821
pfu-range-fast,setup_slack_ns,0.025562
pfu-range-fast,synth_cells,36226
pfu-range-fast,timed_endpoints,37698
pfu-range-fast,wire_length_um,528754
pfu-range-metal1,bench_fault_latency_cycles,6
pfu-range-metal1,bench_forward_latency_cycles,2
pfu-range-metal1,bench_lookup_interval_cycles,2
pfu-range-metal1,bench_range_interval_cycles,77.443
pfu-range-metal1,bench_resolution_interval_cycles,4
pfu-range-metal1,cell_area_um2,6569.81
pfu-range-metal1,core_area_um2,22120.5
pfu-range-metal1,die_area_um2,23462.4
pfu-range-metal1,excepted_endpoints,17774
pfu-range-metal1,exceptions,15
pfu-range-metal1,hold_slack_ns,0.007497
pfu-range-metal1,max_delays_ns,11
pfu-range-metal1,period_ns,1
pfu-range-metal1,power_mw,47.9103
pfu-range-metal1,setup_slack_ns,0.017277
pfu-range-metal1,synth_cells,36272
pfu-range-metal1,timed_endpoints,37698
pfu-range-metal1,wire_length_um,513107
