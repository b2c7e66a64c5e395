# clock wires
# the tree is routed on M5 to M7, so its estimate takes M5's values in place of the
# platform's average, which is more than twice as resistive.
set_wire_rc -clock -layer M5

# macro clock gates
# each macro's clock comes from the gate in its wrapper, which synthesis leaves as the
# smallest cell and places anywhere. A small gate gives the 25 fF macro pin a slew above
# the macro views' limit, and the tree builder does not buffer a net of one sink, so each
# gate is sized here and stands fixed beside its macro's clock pin. The tree builder then
# balances the gate's clock input with the gate's delay behind it.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(PFU_MACRO_GATE_CELL)]
if {$gate_master eq "NULL"} { utl::error FLW 934 "no cell $::env(PFU_MACRO_GATE_CELL)" }
set gate_width [$gate_master getWidth]
set gate_reach [expr {int($::env(PFU_MACRO_GATE_REACH) * [$block getDbUnitsPerMicron])}]

set ::taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} { lappend ::taken [$inst getBBox] }
}

proc overlaps_taken {x_low y_low x_high y_high} {
    foreach box $::taken {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set gates 0
set gated_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set gate ""
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        utl::error FLW 935 "the clock pin of [$inst getName] is not driven by a clock gate"
    }
    $gate swapMaster $gate_master
    lappend gated_nets [[$pin getNet] getName]

    # nearest free site in a row beside the pin
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set nearest inf
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set height [expr {[$row_box yMax] - [$row_box yMin]}]
        set y_distance [expr {abs([$row_box yMin] + $height / 2 - $pin_y)}]
        if {$y_distance > $gate_reach} continue
        set site [[$row getSite] getWidth]
        set start [expr {[$row_box xMin] + (($pin_x - $gate_width / 2 - [$row_box xMin]) / $site) * $site}]
        for {set step 0} {$step * $site <= $gate_reach} {incr step} {
            foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
                if {$x < [$row_box xMin] || $x + $gate_width > [$row_box xMax]} continue
                set distance [expr {abs($x + $gate_width / 2 - $pin_x) + $y_distance}]
                if {$distance >= $nearest} continue
                if {[overlaps_taken $x [$row_box yMin] [expr {$x + $gate_width}] [$row_box yMax]]} continue
                set nearest $distance
                set best [list $x [$row_box yMin] [$row getOrient]]
            }
        }
    }
    if {$best eq ""} { utl::error FLW 936 "no free site within reach of the clock pin of [$inst getName]" }

    lassign $best x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend ::taken [$gate getBBox]
    utl::info FLW 937 "[$gate getName] ([$gate_master getName]) [format %.2f [expr {$nearest / 1000.0}]] um from the clock pin of [$inst getName]"
    incr gates
}
if {$gates != 16} { utl::error FLW 938 "$gates macro clock gates placed, 16 expected" }

# the gate alone drives its pin, so the tree builder leaves the gated nets as they are
set_cts_config -skip_nets $gated_nets
