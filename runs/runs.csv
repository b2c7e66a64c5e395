run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth_first,synthesis,11,,,,,3254,22252,3e6bc43
place_apb_east,placement,2.2,0.0,7.3,775,,4032,25399,3e6bc43
place_apb_west,placement,-104.6,-143.8,20.7,164,,4038,25287,606016e
place_crossing_gap,placement,36.6,0.0,28.9,183,,4020,25061,34afb22
place_half_core_a,placement,-28.8,-289.5,26.5,162,,4921,31968,9ea1a1c
place_half_core_b,placement,-38.2,-126.4,28.4,134,,4922,31972,9ea1a1c
cts_macros_on_leaves,global route,-51.8,-1151.1,15.0,166,,,,
cts_macro_buffers,global route,-6.2,-44.6,15.0,113,7,5548,38700,9ea1a1c
route_first,route,15.2,0.0,9.4,208,0,5551,39195,9ea1a1c
route_port_buffers,route,23.6,0.0,10.0,203,0,5553,38929,e972b43
synth_freeze,synthesis,1,,,,,4432,32328,5c36cb0
signoff_first,route,23.3,0.0,5.1,,0,6237,,d93726a
signoff_base,route,22.5,0.0,9.2,156,0,6224,43904,936b799
cts_skew_bound,route,20.1,0.0,,,0,,,736125e
signoff_skew,route,25.3,0.0,9.8,147,0,6203,43502,736125e
range_first,route,20.9,0.0,4.0,455,0,,50483,b527f8f
range_congestion,route,30.2,0.0,11.5,274,0,6832,50029,c86d6ab
signoff_both_base,route,25.3,0.0,9.8,147,0,6203,43502,4cd16b3
signoff_both_range,route,30.2,0.0,11.5,274,0,6832,50029,0c639f3
release_candidate_base,route,25.3,0.0,9.8,147,0,6203,43502,1a5c9c8
release_candidate_range,route,30.2,0.0,11.5,274,0,6832,50029,1a5c9c8
release_1_0_base,route,25.3,0.0,9.8,147,0,6203,43502,96ea16c
release_1_0_range,route,30.2,0.0,11.5,274,0,6832,50029,96ea16c
record_1_1_base,route,47.4,0.0,11.6,197,0,6338,44965,6b30fa7
record_1_1_range,route,46.7,0.0,11.3,243,0,6893,50466,6b30fa7
release_1_1_base,route,47.4,0.0,11.6,197,0,6338,44965,34f720b
release_1_1_range,route,46.7,0.0,11.3,243,0,6893,50466,34f720b
release_1_1_repro_base,route,47.4,0.0,11.6,197,0,6338,44965,1315534
release_1_1_repro_range,route,46.7,0.0,11.3,243,0,6893,50466,1315534
release_1_2_base_channel_open,global route,,,,303,,,,uncommitted
release_1_2_base_channel_half,global route,,,,227,,,,uncommitted
release_1_2_range_skew_bound,route,18.4,0.0,9.6,353,0,,,uncommitted
release_1_2_range_clusters_32,global route,,,,336,,,,uncommitted
release_1_2_range_diameter_20,global route,,,,313,,,,uncommitted
record_1_2_base,route,28.9,0.0,12.3,208,0,6085,41828,18ff20a
record_1_2_range,route,17.8,0.0,7.5,291,0,6570,46263,18ff20a
release_1_2_base,route,28.9,0.0,12.3,208,0,6085,41828,725bde5
release_1_2_range,route,17.8,0.0,7.5,291,0,6570,46263,725bde5
record_1_3_metal1,metal-only route,29.0,0.0,12.3,,0,6085,41828,ab1ac39
record_1_3_range_metal1,metal-only route,17.3,0.0,7.5,,0,6570,46263,ab1ac39
release_1_3_metal1,metal-only route,29.0,0.0,12.3,,0,6085,41828,5ff4c92
release_1_3_range_metal1,metal-only route,17.3,0.0,7.5,,0,6570,46263,5ff4c92
record_1_5_repair,route,31.3,0.0,9.9,262,0,6043,42005,647dd21
record_1_5_range_repair,route,19.3,0.0,12.3,1055,0,6567,46510,647dd21
record_1_5_fast_repair,route,28.5,0.0,11.0,222,0,6078,42589,647dd21
record_1_5_range_fast_repair,route,26.0,0.0,9.3,565,0,6658,47638,647dd21
record_1_5_1_range_fast_repair,route,19.3,0.0,8.1,176,0,6470,45013,7b202ab
