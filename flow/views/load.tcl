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
