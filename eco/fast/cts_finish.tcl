# the grade's step after the clock tree: release 1.2's (flow/cts_finish.tcl), then a buffer
# on every input port that the repair left bare. At 952 ps the repair of the grade's range
# removed the buffer that the placement repair had put on rst_n, which sign-off's
# electrical check fails (a port meeting logic with no buffer between).
source $::env(PFU_CTS_FINISH_TCL)
set bare {}
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {[llength [get_clocks -quiet $name]]} continue
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
    # an unread input has nothing to buffer
    if {![llength $loads]} continue
    set buffered [expr {[llength $loads] == 1}]
    foreach load $loads {
        if {![string match "BUF*" [get_property [get_cells -of_objects $load] ref_name]]} { set buffered 0 }
    }
    if {!$buffered} { lappend bare $name }
}
if {[llength $bare]} {
    utl::info FLW 980 "inputs left without a buffer by the repair: [join $bare {, }]"
    # buffer_ports leaves out inputs under case analysis (test_mode), as release 1.2's flow does
    buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
    detailed_placement
    check_placement -verbose
} else {
    utl::info FLW 980 "every input has its buffer after the repair"
}
