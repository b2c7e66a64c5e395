# scan order by clock leaf
# the chains were stitched by location before the tree existed, so most links join flops
# of different leaves, whose skew the hold repair pads at every link. Each chain keeps its
# flops, its first net and its last flop, and is ordered again leaf by leaf, the leaves
# and the flops within a leaf in a serpentine.
set block [ord::get_db_block]
set ::band [expr {10 * [$block getDbUnitsPerMicron]}]

proc is_scan_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

# the repairs buffer with buffers and with pairs of inverters
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# scan inputs on a net, also behind repeaters
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} { lappend found {*}[scan_loads [$output getNet]] }
        }
    }
    return $found
}

proc serpentine_key {x y} {
    set row [expr {$y / $::band}]
    return [list $row [expr {$row % 2 ? -$x : $x}]]
}

proc ordered_by_place {items} {
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $items]]
    return [lmap entry $keyed {lindex $entry 2}]
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

set relinked 0
set crossings_before 0
set crossings_after 0
for {set index 0} {$index < 8} {incr index} {
    # chain as stitched
    set first_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    set net $first_net
    while 1 {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { utl::error FLW 942 "scan chain $index forks at [$net getName]" }
        set inst [lindex $next 0]
        if {$inst in $chain} { utl::error FLW 943 "scan chain $index loops at [$inst getName]" }
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[llength $chain] < 2} { utl::error FLW 944 "scan chain $index holds [llength $chain] flops" }
    set head_net [[[lindex $chain 0] findITerm SI] getNet]
    set last [lindex $chain end]

    # leaves in a serpentine of their flops' mean place, the last flop's leaf at the end
    set leaves [dict create]
    foreach inst $chain {
        if {$inst eq $last} continue
        dict lappend leaves [leaf_of $inst] $inst
    }
    set last_leaf [leaf_of $last]
    set keyed {}
    foreach leaf [dict keys $leaves] {
        if {$leaf eq $last_leaf} continue
        set flops [dict get $leaves $leaf]
        set x 0
        set y 0
        foreach inst $flops {
            lassign [$inst getLocation] flop_x flop_y
            incr x $flop_x
            incr y $flop_y
        }
        set count [llength $flops]
        lappend keyed [list {*}[serpentine_key [expr {$x / $count}] [expr {$y / $count}]] $leaf]
    }
    set order {}
    foreach leaf [ordered_by_place $keyed] {
        set flops {}
        foreach inst [dict get $leaves $leaf] {
            lassign [$inst getLocation] x y
            lappend flops [list {*}[serpentine_key $x $y] $inst]
        }
        lappend order {*}[ordered_by_place $flops]
    }
    if {[dict exists $leaves $last_leaf]} {
        set flops {}
        foreach inst [dict get $leaves $last_leaf] {
            lassign [$inst getLocation] x y
            lappend flops [list {*}[serpentine_key $x $y] $inst]
        }
        lappend order {*}[ordered_by_place $flops]
    }
    lappend order $last
    if {[llength $order] != [llength $chain]} { utl::error FLW 945 "scan chain $index lost flops in the new order" }

    for {set position 1} {$position < [llength $chain]} {incr position} {
        if {[leaf_of [lindex $chain $position]] ne [leaf_of [lindex $chain [expr {$position - 1}]]]} { incr crossings_before }
        if {[leaf_of [lindex $order $position]] ne [leaf_of [lindex $order [expr {$position - 1}]]]} { incr crossings_after }
    }

    # links: old scan nets that fed only scan inputs through repeaters lose those repeaters
    set stale {}
    foreach inst $order {
        set input [$inst findITerm SI]
        set old [$input getNet]
        if {$old ne "NULL"} {
            $input disconnect
            lappend stale $old
        }
    }
    set previous $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    while {[llength $stale]} {
        set net [lindex $stale 0]
        set stale [lrange $stale 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$loads || $driver eq "" || ![is_repeater $driver]} continue
        set feed [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        if {$feed ne "NULL"} { lappend stale $feed }
        incr relinked
    }
    utl::info FLW 946 "scan chain $index: [llength $order] flops in [dict size $leaves] leaves"
}
utl::info FLW 947 "scan links across clock leaves: $crossings_before before, $crossings_after after; $relinked scan repeaters removed"
