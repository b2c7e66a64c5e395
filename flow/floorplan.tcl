set block [ord::get_db_block]
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set ::core_left [$core xMin]
set core_left $::core_left
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

# grids
set ::site_width [[lindex [$block getRows] 0] getSpacing]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set ::m4_pitch [lindex [$m4_grid getGridPatternY 0] 2]

proc on_sites {x} {
    return [expr {$::core_left + int(ceil(double($x - $::core_left) / $::site_width)) * $::site_width}]
}

# in every fakeram the pin centres sit one track offset above a multiple of the M4 pitch,
# as the tracks do, so an origin on a multiple of the pitch puts the pins on track.
proc on_tracks {y} {
    return [expr {int(floor(double($y) / $::m4_pitch)) * $::m4_pitch}]
}

# macros by master, ordered by the way, bank or half number in their path
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {(?:way|bank|half)_?(\d+)} [$inst getName] -> index]} {
            utl::error FLW 900 "no way, bank or half number in [$inst getName]"
        }
        lappend found [list $index $inst]
    }
    return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

proc size_of {master} {
    set cell [[ord::get_db] findMaster $master]
    return [list [$cell getWidth] [$cell getHeight]]
}

set tags [macros_of fakeram7_256x34]
set sharers [macros_of fakeram_256x64]
set residency [macros_of fakeram_256x128]
set waiters [macros_of fakeram7_256x32]
set faults [macros_of fakeram7_128x64]
lassign [size_of fakeram7_256x34] tag_width tag_height
lassign [size_of fakeram_256x64] sharer_width sharer_height
lassign [size_of fakeram_256x128] residency_width residency_height
lassign [size_of fakeram7_256x32] waiter_width waiter_height
lassign [size_of fakeram7_128x64] fault_width fault_height
foreach {group count} [list tags 4 sharers 4 residency 4 waiters 2 faults 2] {
    if {[llength [set $group]] != $count} {
        utl::error FLW 901 "expected $count macros for $group, found [llength [set $group]]"
    }
}

# facing macros share one pin channel, sized by the pins that open into it. A residency
# pair has 534 signal pins over 84 um and also holds the bit select and read-modify-write
# register, a sharer pair 278 over 42 um, and a tag or waiter pair about 150.
proc microns {name} {
    return [expr {round($::env($name) * $::dbu)}]
}
set residency_channel [microns PFU_RESIDENCY_CHANNEL]
set sharer_channel [microns PFU_SHARER_CHANNEL]
set tag_channel [microns PFU_TAG_CHANNEL]
set waiter_channel [microns PFU_WAITER_CHANNEL]

# a gap between the residency and table macros carries the traffic between the strip
# north of the residency and the band between the table rows
set crossing [microns PFU_CROSSING_GAP]

# row widths, west to east
set residency_span [expr {4 * $residency_width + 2 * $residency_channel}]
set north_span [expr {2 * $tag_width + 2 * $sharer_width + 2 * $waiter_width + $tag_channel + $sharer_channel + $waiter_channel}]
set south_span [expr {2 * $tag_width + 2 * $sharer_width + $tag_channel + $sharer_channel + $fault_width}]
set table_span [expr {max($north_span, $south_span)}]

# the ingress column takes the larger share of what is left, since it holds the skid
# buffers of five ports against the egress column's output registers.
set columns [expr {($core_right - $core_left) - $residency_span - $crossing - $table_span}]
set ingress [expr {int(0.55 * $columns)}]
set egress [expr {$columns - $ingress}]
set least_column [microns PFU_LEAST_COLUMN]
if {$ingress < $least_column || $egress < $least_column} {
    utl::error FLW 902 "core too narrow: [expr {double($columns) / $dbu}] um left for the ingress and egress columns"
}
if {$core_top - $core_bottom < $residency_height + 2 * $sharer_channel || $core_top - $core_bottom < 2 * $tag_height + 2 * $sharer_channel} {
    utl::error FLW 903 "core too low for the residency macros and the band between the table rows"
}

# each macro goes to the next site at or east of x, and the east edge that it reaches is
# returned, so rounding never closes a channel.
proc put {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [expr {double([on_sites $x]) / $::dbu}] [expr {double([on_tracks $y]) / $::dbu}]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [[$inst getBBox] xMax]
}

# macros back to back keep a sliver apart, since the sub-site gap that rounding leaves
# between their M4 obstructions is under the M4 spacing, and the stacked fault halves
# keep a micron apart for the pins near their facing corners
set back [expr {round(0.1 * $dbu)}]
set stack [expr {round(1.0 * $dbu)}]

# residency: two mirrored pairs against the south edge, pins facing within each pair
set x [expr {$core_left + $ingress}]
foreach {west east} $residency {
    set x [put $west [expr {$x + $back}] $core_bottom MY]
    set x [put $east [expr {$x + $residency_channel}] $core_bottom R0]
}
set table_left [expr {$x + $crossing}]

# table: ways 0 and 1 against the north edge, ways 2 and 3 against the south edge
set north [expr {$core_top - $tag_height}]
set x [put [lindex $tags 0] $table_left $north MY]
put [lindex $tags 1] [expr {$x + $tag_channel}] $north R0
set x [put [lindex $tags 2] $table_left $core_bottom MY]
set sharer_left [put [lindex $tags 3] [expr {$x + $tag_channel}] $core_bottom R0]

set x [put [lindex $sharers 0] [expr {$sharer_left + $back}] $north MY]
put [lindex $sharers 1] [expr {$x + $sharer_channel}] $north R0
set x [put [lindex $sharers 2] [expr {$sharer_left + $back}] $core_bottom MY]
set queue_left [put [lindex $sharers 3] [expr {$x + $sharer_channel}] $core_bottom R0]

# queues close the rows: the waiter pair faces itself, the fault halves face the egress column
set x [put [lindex $waiters 0] [expr {$queue_left + $back}] $north MY]
put [lindex $waiters 1] [expr {$x + $waiter_channel}] $north R0
put [lindex $faults 0] [expr {$queue_left + $back}] $core_bottom MY
put [lindex $faults 1] [expr {$queue_left + $back}] [expr {$core_bottom + $fault_height + $stack}] MY

# channel keep-outs
# soft blockages keep global placement out of the table and queue pin channels, whose
# mouths would otherwise fill with logic and overflow the router there. Buffers and
# legalization may still use them.
proc keep_out_between {west east} {
    set left [[$west getBBox] xMax]
    set right [[$east getBBox] xMin]
    set bottom [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set top [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
    set blockage [odb::dbBlockage_create [ord::get_db_block] $left $bottom $right $top]
    $blockage setSoft
}
foreach {west east} [concat $tags $sharers $waiters] {
    keep_out_between $west $east
}

puts "floorplan: ingress column [expr {double($ingress) / $dbu}] um, egress column [expr {double($egress) / $dbu}] um"
