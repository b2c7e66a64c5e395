source [file dirname [info script]]/load.tcl

# a load set after the parasitics is timed wrongly until they are read again
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# port registers: the flops that a data port reaches or drives
set data_ports [lmap port [concat [all_inputs] [all_outputs]] {
    if {[regexp {^(clk|pclk|rst_n|presetn|scan_en|test_mode|scan_in.*|scan_out.*)$} [get_name $port]]} continue
    set port
}]
set port_cells {}
foreach port $data_ports {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells { dict set port_cells [get_full_name $cell] 1 }
}

# early and late arrival of the rising edge at each port register, and their means
set table [open $::env(VIEWS_ARRIVAL) w]
puts $table "# $::env(VIEWS_MODE) at $corner: clock, port registers, mean late and mean early arrival (ps)"
foreach clock {clk pclk} {
    set late {}
    set early {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![dict exists $port_cells [get_full_name $cell]]} continue
        if {[string match fakeram* [get_property $cell ref_name]]} continue
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        if {![string is double -strict $max] || ![string is double -strict $min]} {
            error "[get_full_name $pin] has no $clock arrival in $::env(VIEWS_MODE)"
        }
        lappend late $max
        lappend early $min
    }
    if {![llength $late]} { error "no port register on $clock" }
    set count [llength $late]
    puts $table [join [list $clock $count [format %.3f [expr {[tcl::mathop::+ {*}$late] / $count}]] \
                                         [format %.3f [expr {[tcl::mathop::+ {*}$early] / $count}]]] \t]
}
close $table
