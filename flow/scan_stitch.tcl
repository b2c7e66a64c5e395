set block [ord::get_db_block]

# the pins are placed with the floorplan, so the stock step skips its placement. A plain
# global placement gives the flop positions that the chains follow.
global_placement -density $::env(PLACE_DENSITY)

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    if {$net eq "NULL"} { return "" }
    return [[lindex [$net getBTerms] 0] getName]
}

set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    switch [clock_port [[$inst findITerm CLK] getNet]] {
        clk { lappend core_flops $inst }
        pclk { lappend apb_flops $inst }
        default { utl::error FLW 921 "scan flop [$inst getName] has no clock from clk or pclk" }
    }
}

# flops are taken in a serpentine through bands 10 um high, so each chain covers one
# compact region and its links stay short.
proc serpentine {flops} {
    set band [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $ordered {lindex $entry 2}]
}

# a chain must not end on the first stage of a synchronizer, whose capture is not
# defined, so such flops move to the head of the chain.
proc settle_tail {chain} {
    set turns 0
    while {[string match {*.stage1*} [[lindex $chain end] getName]] && $turns < [llength $chain]} {
        set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
        incr turns
    }
    return $chain
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# the scan outputs were tied low in the netlist. Each is moved to the last flop of its
# chain, and a tie cell left without loads is removed.
proc drive_scan_out {index net} {
    set port [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        if {[llength [$old getBTerms]] == 0} {
            set loads [lsearch -all -inline -not [lmap iterm [$old getITerms] {$iterm isOutputSignal}] 1]
            if {[llength $loads] == 0} {
                foreach iterm [$old getITerms] {
                    set inst [$iterm getInst]
                    if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
                }
                odb::dbNet_destroy $old
            }
        }
    }
    $port connect $net
}

proc stitch {index chain} {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set input [$inst findITerm SI]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect $previous
        set previous [output_net $inst]
    }
    drive_scan_out $index $previous
}

# chains 0 to 6 share the core flops evenly, chain 7 holds the APB clock's flops
set chains 7
set ordered [serpentine $core_flops]
set total [llength $ordered]
set start 0
for {set index 0} {$index < $chains} {incr index} {
    set end [expr {($index + 1) * $total / $chains}]
    set chain [settle_tail [lrange $ordered $start [expr {$end - 1}]]]
    stitch $index $chain
    utl::info FLW 922 "scan chain $index: [llength $chain] flops"
    set start $end
}
set chain [settle_tail [serpentine $apb_flops]]
stitch 7 $chain
utl::info FLW 922 "scan chain 7: [llength $chain] flops"

# scan_en now reaches every flop. Its buffer tree comes from the design repair after
# global placement, and the clock-tree stage must leave it balanced against shift hold.
utl::info FLW 923 "scan_en drives [llength [[[$block findBTerm scan_en] getNet] getITerms]] pins before buffering"
