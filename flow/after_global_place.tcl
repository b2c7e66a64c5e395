# the channel's partial blockage guides global placement only: a soft blockage with a
# density limit cannot be written in a DEF that other readers take, so it comes off here
# before the spares go in
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 1} {
    utl::error FLW 956 "$removed partial blockages removed after global placement, expected the table channel's alone"
}
source $::env(PFU_SPARES_TCL)
