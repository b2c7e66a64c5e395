# threshold recovery
# the repairs swap cells to SLVT wherever a path fails at that moment, and a global
# resize before routing swaps cells of paths that meet too. After the last repair each
# SLVT cell goes back to LVT, most slack first, and stays there only if every path
# through it keeps the margin. Hold improves or stays, since an LVT cell is slower.
estimate_parasitics -global_routing
set margin $::env(PFU_VT_RECOVERY_MARGIN)

proc cell_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# cells of the clock network keep their threshold, so the tree keeps its balance
set candidates {}
foreach cell [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"] {
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]]} continue
    lappend candidates [list [cell_slack $cell] $cell]
}
set before [llength $candidates]
utl::info FLW 940 "$before SLVT cells before recovery, worst setup slack [format %.1f [sta::worst_slack -max]] ps"

set kept 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack cell
    if {$slack < $margin} break
    set slvt [get_property $cell ref_name]
    regsub {_SL$} $slvt {_L} lvt
    replace_cell $cell $lvt
    set after [cell_slack $cell]
    if {$after < $margin} {
        replace_cell $cell $slvt
        incr kept
    }
}

set remaining [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL"]]
utl::info FLW 941 "[expr {$before - $remaining}] of $before SLVT cells back to LVT ($kept tried and kept), worst setup slack [format %.1f [sta::worst_slack -max]] ps, margin $margin ps"
