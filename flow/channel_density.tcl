set block [ord::get_db_block]

# channel between the residency macros and the table rows
# every net between the north strip and the table band passes it, and over the macros on
# either side only M6 runs east to west, so the channel is kept at a lower cell density
set residency_east 0
set table_west [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "fakeram_256x128"} {
        set residency_east [expr {max($residency_east, [$box xMax])}]
    } elseif {$master eq "fakeram7_256x34"} {
        set table_west [expr {min($table_west, [$box xMin])}]
    }
}
if {$residency_east == 0 || $table_west <= $residency_east} {
    utl::error FLW 954 "no channel between the residency macros and the table"
}

set core [$block getCoreArea]
set channel [odb::dbBlockage_create $block $residency_east [$core yMin] $table_west [$core yMax]]
$channel setSoft
$channel setMaxDensity $::env(PFU_TABLE_CHANNEL_DENSITY)
utl::info FLW 955 "channel [expr {$residency_east / 1000.0}] to [expr {$table_west / 1000.0}] um held to $::env(PFU_TABLE_CHANNEL_DENSITY)% density"
