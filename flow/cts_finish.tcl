set block [ord::get_db_block]

proc is_clock_buffer {inst} {
    return [regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]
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

# a leaf drives registers, a trunk net only buffers
proc drives_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_clock_buffer [$iterm getInst]]} { return 1 }
    }
    return 0
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# macro clock pins onto the register tree
# each macro gets a buffer of its own, fed from the net that feeds the nearest leaf buffer
# of the tree it came from, so it is clocked with the registers around it. A macro clock
# pin loads 25 fF, which on a leaf itself slowed that leaf's registers. The buffer stands
# beside that leaf buffer and drives the long wire to the macro itself: placed beside the
# macro, its wire of up to 50 um loaded the feed net, whose driver the tree had sized for
# its registers alone, and made those registers up to 35 ps late at SS.
set trunks {}
set macro_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
set tree [dict create]
foreach entry $::macro_clocks {
    set root_name [lindex $entry 1]
    if {![dict exists $tree $root_name]} { dict set tree $root_name [tree_nets [$block findNet $root_name]] }
}
foreach entry $::macro_clocks {
    lassign $entry macro root_name
    set nets [dict get $tree $root_name]
    set pin [$macro findITerm clk]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set nearest inf
    foreach net $nets {
        set driver [driver_of $net]
        if {$driver eq "" || ![drives_registers $net]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $driver
        }
    }
    if {$best eq ""} { utl::error FLW 931 "no register leaf of $root_name for [$macro getName]" }

    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
    set net [odb::dbNet_create $block "clknet_macro_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net

    lassign [$best getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 932 "[$macro getName] clocked beside [$best getName], [format %.1f [expr {$nearest / 1000.0}]] um away"
    incr index

    foreach net $nets {
        if {![drives_registers $net] && $net ni $trunks} { lappend trunks $net }
    }
}
global_connect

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
