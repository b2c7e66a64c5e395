set block [ord::get_db_block]

# a delay cell (HB) ahead of a tree's root counts as one of its buffers
proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]
}

# nets of the tree below a root net, through buffers and inverters but not clock gates
proc tree_nets {root} {
    set found {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![is_clock_buffer $inst]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return $found
}

# a leaf drives registers or gates, a trunk net only buffers
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} { return 1 }
    }
    return 0
}

# trunk nets of the core clock's tree
set trunks {}
foreach net [tree_nets [[$block findBTerm clk] getNet]] {
    if {![drives_registers $net]} { lappend trunks $net }
}

# trunk rule
# the trunk nets, which drive only tree buffers, get double width and double spacing on
# the tree's layers
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 933 "[llength $trunks] trunk nets on the double rule"

# port buffers
# the port buffering after global placement leaves a few inputs bare, forward_ready and
# the first scan inputs among them, so every input without one gets it here
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

source $::env(PFU_SCAN_REORDER_TCL)

# repair with the tree
# the port delays count from the mean arrival at the registers, which exists only now, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(PFU_FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
