set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(CHECK_MACROS) {
    read_lef $platform/lef/$macro.lef
}
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set views [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]
        if {[llength $views] != 1} { error "[llength $views] $group $vt views at $corner, one expected" }
        read_liberty [lindex $views 0]
    }
}
foreach macro $::env(CHECK_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
source $platform/setRC.tcl

# wires: extracted on a routed layout, estimated from the placement before routing
if {$::env(CHECK_WIRES) eq "routed"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(CHECK_TABLE)].spef
    write_spef $spef
    read_spef $spef
} elseif {$::env(CHECK_WIRES) eq "placed"} {
    estimate_parasitics -placement
} else {
    error "CHECK_WIRES is $::env(CHECK_WIRES), routed or placed expected"
}
set_propagated_clock [all_clocks]

# one row for the ce pin of each macro and one for the enable of the gate before its
# clock pin, where there is one
proc worst_path {pin} {
    set path [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {$path eq ""} { error "no setup path ends at [get_full_name $pin]" }
    set start [get_full_name [get_property $path startpoint]]
    return [list [format %.1f [get_property $path slack]] $start]
}

# the gate that drives a clock pin, through clock buffers
proc clock_gate_of {pin} {
    while 1 {
        set driver ""
        foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $other direction] eq "output"} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set cell [get_cells -of_objects $driver]
        set kind [get_property $cell ref_name]
        if {[string match ICG* $kind]} { return $cell }
        if {![regexp {^(BUF|HB)} $kind]} { return "" }
        set pin [get_pins [get_full_name $cell]/A]
    }
}

set table [open $::env(CHECK_TABLE) w]
puts $table "# corner $corner, wires $::env(CHECK_WIRES), layout $::env(CHECK_DEF)"
puts $table "macro\tpin\tslack_ps\tstartpoint"
set macros [get_cells -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 16} { error "[llength $macros] macros, 16 expected" }
foreach macro $macros {
    set name [get_full_name $macro]
    set ce [get_pins $name/ce_in]
    puts $table "$name\tce_in\t[join [worst_path $ce] \t]"
    set gate [clock_gate_of [get_pins $name/clk]]
    if {$gate ne ""} {
        set enable [get_pins [get_full_name $gate]/ENA]
        puts $table "$name\tgate [get_property $gate ref_name] ENA\t[join [worst_path $enable] \t]"
    }
}
close $table
