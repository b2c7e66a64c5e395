# the grade's step after the clock tree: release 1.2's (flow/cts_finish.tcl), then a buffer
# on every input port that the repair left bare. At 952 ps the repair of the grade's range
# removed the buffer that the placement repair had put on rst_n, which sign-off's
# electrical check fails (a port meeting logic with no buffer between).
# the range's mean clock arrival at the port registers is held within 5 ps of its base's by
# what stands ahead of the tree's first buffer, which delays every sink of clk alike and
# leaves the skew as built: the root (the one cell that the clock port drives) is sized to
# PFU_CLOCK_ROOT_CELL, and the cells of PFU_CLOCK_ROOT_DELAY go between the port and the root.
# Each range's configuration gives its cells and the figures behind them; the bases set
# neither. Both are done before the repair, which then times the final clock.
proc clock_tree_root {} {
    set block [ord::get_db_block]
    set roots [lmap iterm [[[$block findBTerm clk] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $roots] != 1} {
        utl::error FLW 981 "the clock port drives [llength $roots] pins, one tree root expected"
    }
    return [[lindex $roots 0] getInst]
}
if {[info exists ::env(PFU_CLOCK_ROOT_CELL)] && $::env(PFU_CLOCK_ROOT_CELL) ne ""} {
    set root [clock_tree_root]
    set was [[$root getMaster] getName]
    replace_cell [get_cells [$root getName]] $::env(PFU_CLOCK_ROOT_CELL)
    utl::info FLW 982 "clock tree root [$root getName] sized from $was to $::env(PFU_CLOCK_ROOT_CELL)"
}
# the delay cells go beside the root, in the order given, the first driven by the port
if {[info exists ::env(PFU_CLOCK_ROOT_DELAY)] && $::env(PFU_CLOCK_ROOT_DELAY) ne ""} {
    set root [clock_tree_root]
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set place [lmap value [$root getLocation] { expr {double($value) / $micron} }]
    set index 0
    foreach cell $::env(PFU_CLOCK_ROOT_DELAY) {
        set input [lindex [get_pins -of_objects [get_cells [$root getName]] -filter "direction == input"] 0]
        insert_buffer -buffer_cell $cell -load_pins [list $input] -location $place \
            -buffer_name clk_root_delay_$index -net_name clk_root_delay_$index
        incr index
    }
    utl::info FLW 983 "clock delay ahead of the tree root [$root getName]: $::env(PFU_CLOCK_ROOT_DELAY)"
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
