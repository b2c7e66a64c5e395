set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die dx]) / $dbu}]
set ::die_height [expr {double([$die dy]) / $dbu}]
set die_width $::die_width
set die_height $::die_height

# port names of one interface, buses in bit order
proc interface {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

# pins alternate between the two layers given, so each layer holds every second pin.
proc line_up {names edge layers start pitch} {
    set position $start
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % 2}]]
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $::die_width $position] }
            north { set location [list $position $::die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
        incr index
    }
    return $position
}

# west edge, north to south: local misses, relayed misses, resolutions, acks
set west [interface {
    miss0_valid miss0_ready miss0_data*
    miss1_valid miss1_ready miss1_data*
    miss2_valid miss2_ready miss2_data*
    miss3_valid miss3_ready miss3_data*
    relay_valid relay_ready relay_data*
    resolution_valid resolution_ready resolution_data*
    ack_valid ack_ready ack_id* ack_clients*
}]
set margin 4.0
set west_pitch [expr {($die_height - 2 * $margin) / [llength $west]}]
line_up $west west {M4 M6} [expr {$die_height - $margin}] [expr {-$west_pitch}]

# east edge, north to south: replays beside the waiter queue, invalidations, forwarded
# misses, and fault records beside the fault queue
set east [interface {
    replay_valid replay_ready replay_data*
    invalidate_valid invalidate_ready invalidate_data*
    forward_valid forward_ready forward_data*
    fault_valid fault_credit fault_active fault_data*
}]
set east_pitch [expr {($die_height - 2 * $margin) / [llength $east]}]
line_up $east east {M4 M6} [expr {$die_height - $margin}] [expr {-$east_pitch}]

# north edge: the APB bus west of the core clock, above the cells north of the residency
# macros, and the test pins and core reset east of it, above the north table row
set north_pitch 0.768
set middle [expr {$die_width / 2}]
set apb [interface {psel penable pwrite paddr* pwdata* prdata* pready pslverr presetn pclk}]
line_up $apb north {M5 M7} [expr {$middle - [llength $apb] * $north_pitch}] $north_pitch
line_up clk north {M5 M7} $middle $north_pitch
set test [interface {rst_n scan_en test_mode scan_in* scan_out*}]
line_up $test north {M5 M7} [expr {$middle + $north_pitch}] $north_pitch
