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
pfu-fast-repair,bench_fault_latency_cycles,6
pfu-fast-repair,bench_forward_latency_cycles,2
pfu-fast-repair,bench_lookup_interval_cycles,2
pfu-fast-repair,bench_resolution_interval_cycles,4.045
pfu-fast-repair,cell_area_um2,6078.39
pfu-fast-repair,core_area_um2,22120.5
pfu-fast-repair,die_area_um2,23462.4
pfu-fast-repair,excepted_endpoints,17230
pfu-fast-repair,exceptions,15
pfu-fast-repair,hold_slack_ns,0.010994
pfu-fast-repair,max_delays_ns,10.952
pfu-fast-repair,period_ns,0.952
pfu-fast-repair,power_mw,48.0148
pfu-fast-repair,setup_slack_ns,0.028545
pfu-fast-repair,synth_cells,32450
pfu-fast-repair,timed_endpoints,36435
pfu-fast-repair,wire_length_um,482482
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
pfu-range-fast-repair,bench_fault_latency_cycles,6
pfu-range-fast-repair,bench_forward_latency_cycles,2
pfu-range-fast-repair,bench_lookup_interval_cycles,2
pfu-range-fast-repair,bench_range_interval_cycles,77.18
pfu-range-fast-repair,bench_resolution_interval_cycles,4.15
pfu-range-fast-repair,cell_area_um2,6469.88
pfu-range-fast-repair,core_area_um2,22120.5
pfu-range-fast-repair,die_area_um2,23462.4
pfu-range-fast-repair,excepted_endpoints,17758
pfu-range-fast-repair,exceptions,15
pfu-range-fast-repair,hold_slack_ns,0.008052
pfu-range-fast-repair,max_delays_ns,10.952
pfu-range-fast-repair,period_ns,0.952
pfu-range-fast-repair,power_mw,48.8294
pfu-range-fast-repair,setup_slack_ns,0.019301
pfu-range-fast-repair,synth_cells,34443
pfu-range-fast-repair,timed_endpoints,37710
pfu-range-fast-repair,wire_length_um,489866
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
pfu-range-repair,bench_fault_latency_cycles,6
pfu-range-repair,bench_forward_latency_cycles,2
pfu-range-repair,bench_lookup_interval_cycles,2
pfu-range-repair,bench_range_interval_cycles,77.41
pfu-range-repair,bench_resolution_interval_cycles,4.15
pfu-range-repair,cell_area_um2,6566.85
pfu-range-repair,core_area_um2,22120.5
pfu-range-repair,die_area_um2,23462.4
pfu-range-repair,excepted_endpoints,17758
pfu-range-repair,exceptions,15
pfu-range-repair,hold_slack_ns,0.012281
pfu-range-repair,max_delays_ns,11
pfu-range-repair,period_ns,1
pfu-range-repair,power_mw,46.8197
pfu-range-repair,setup_slack_ns,0.019308
pfu-range-repair,synth_cells,36239
pfu-range-repair,timed_endpoints,37710
pfu-range-repair,wire_length_um,537221
pfu-repair,bench_fault_latency_cycles,6
pfu-repair,bench_forward_latency_cycles,2
pfu-repair,bench_lookup_interval_cycles,2
pfu-repair,bench_resolution_interval_cycles,4.066
pfu-repair,cell_area_um2,6043.41
pfu-repair,core_area_um2,22120.5
pfu-repair,die_area_um2,23462.4
pfu-repair,excepted_endpoints,17230
pfu-repair,exceptions,15
pfu-repair,hold_slack_ns,0.009885
pfu-repair,max_delays_ns,11
pfu-repair,period_ns,1
pfu-repair,power_mw,45.6884
pfu-repair,setup_slack_ns,0.031339
pfu-repair,synth_cells,32433
pfu-repair,timed_endpoints,36435
pfu-repair,wire_length_um,494482
