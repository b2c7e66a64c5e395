set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEWS_CORNER)

# cell views first, since the first one read sets the time unit
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $views] != 1} { error "[llength $views] $group $vt views at $corner, one expected" }
        read_liberty [lindex $views 0]
    }
}
foreach macro $::env(VIEWS_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEWS_ODB)

# parasitics
# the kit has one model of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
read_spef $::env(VIEWS_SPEF)

# constraints
# the mean clock arrival that the constraints ask for keeps each net's reduced model,
# so the parasitics are read again once the loads are set.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# the source latency belongs to the chip's tree, not to the block
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name pfu_$corner -cell_name pfu $::env(VIEWS_LIB)
