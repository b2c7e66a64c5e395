source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report $::env(REPORTS_DIR)/place_summary.txt

# timing at the slow corner, wires estimated from the placement
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 >> $report

# density in bins of 10 um around the macros
# Taps and fill are left out. A bin counts as beside a macro when it lies within one
# bin of a macro edge, and its density is taken over the part that no macro covers.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {10 * $dbu}]
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set macros {}
set used [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros [$inst getBBox]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [$inst getLocation] x y
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
}

proc covered {box x0 y0 x1 y1} {
    set width [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
    set height [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
    return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

set beside 0
set total 0.0
set crowded 0
set fullest 0.0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x0 [expr {[$core xMin] + $column * $bin}]
        set y0 [expr {[$core yMin] + $row * $bin}]
        set x1 [expr {min($x0 + $bin, [$core xMax])}]
        set y1 [expr {min($y0 + $bin, [$core yMax])}]
        set blocked 0.0
        set near 0
        foreach box $macros {
            set blocked [expr {$blocked + [covered $box $x0 $y0 $x1 $y1]}]
            if {[covered $box [expr {$x0 - $bin}] [expr {$y0 - $bin}] [expr {$x1 + $bin}] [expr {$y1 + $bin}]] > 0} { set near 1 }
        }
        set free [expr {double($x1 - $x0) * ($y1 - $y0) - $blocked}]
        if {!$near || $free < 0.25 * $bin * $bin} continue
        set density [expr {([dict exists $used [list $column $row]] ? [dict get $used [list $column $row]] : 0) / $free}]
        incr beside
        set total [expr {$total + $density}]
        if {$density > 0.8} { incr crowded }
        set fullest [expr {max($fullest, $density)}]
    }
}
set summary [format "bins beside macros %d, mean density %.1f%%, above 80%% %d, fullest %.1f%%" \
    $beside [expr {100 * $total / max($beside, 1)}] $crowded [expr {100 * $fullest}]]
puts $summary
set channel [open $report a]
puts $channel $summary
close $channel

# congestion from a global route of the placement
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
