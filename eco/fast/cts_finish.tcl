# the grade's step after the clock tree: release 1.2's (flow/cts_finish.tcl), then a buffer
# on every input port that the repair left bare. At 952 ps the repair of the grade's range
# removed the buffer that the placement repair had put on rst_n, which sign-off's
# electrical check fails (a port meeting logic with no buffer between).
# the range's mean clock arrival at the port registers is held within 5 ps of the base's. Its
# tree, built without a skew bound as at 1.0 GHz, reached them 9.7, 6.7 and 4.5 ps before the
# grade's base at SS, TT and FF with the tree builder's BUFx12f at its root, so the range sizes
# the root (the one cell that the clock port drives) to PFU_CLOCK_ROOT_CELL, which delays every
# sink of clk alike and leaves the skew as built. The base sets none. It is done before the
# repair, which then times the final clock.
if {[info exists ::env(PFU_CLOCK_ROOT_CELL)] && $::env(PFU_CLOCK_ROOT_CELL) ne ""} {
    set block [ord::get_db_block]
    set roots [lmap iterm [[[$block findBTerm clk] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $roots] != 1} {
        utl::error FLW 981 "the clock port drives [llength $roots] pins, one tree root expected"
    }
    set root [[lindex $roots 0] getInst]
    set was [[$root getMaster] getName]
    replace_cell [get_cells [$root getName]] $::env(PFU_CLOCK_ROOT_CELL)
    utl::info FLW 982 "clock tree root [$root getName] sized from $was to $::env(PFU_CLOCK_ROOT_CELL)"
}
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
