run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,commit
synth_first,synthesis,11,,,,,3254,22252,3e6bc43
place_apb_east,placement,2.2,0.0,7.3,775,,4032,25399,3e6bc43
place_apb_west,placement,-104.6,-143.8,20.7,164,,4038,25287,606016e
place_crossing_gap,placement,36.6,0.0,28.9,183,,4020,25061,34afb22
