# the synthesized netlist has no supply nets, and the floorplan read skips the special
# wiring and the M9 pins of nets that it does not find. With the nets made first, the
# base's grid and supply pins come in with the floorplan.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    $net setSpecial
    $net setSigType $type
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $name]
    }
    $port setSigType $type
    $port setIoType INOUT
}
