set libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out $::env(SYNTH_OUT)

# libraries: slow corner, LVT first for the time unit and the flops, then SLVT, macros last
foreach vt {LVT SLVT} {
    foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $libraries/asap7sc7p5t_$group
    }
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $libraries/$macro.lib
}

# DFFHQx4 has no scan twin, so every flop maps to DFFHQN, which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# registers keep their names and stay even where constant or equal from reset, so the
# netlist pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
link_design

# instantiated clock gates stay, those that are always enabled too, and so does the
# reset bypass cell of each reset synchronizer.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells -hierarchical *u_bypass]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
# the effort of the search for cells, medium unless a level names another
set effort [expr {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne "" ? $::env(SYNTH_EFFORT) : "medium"}]
synthesize -effort $effort -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
write_netlist $out/pfu.v
