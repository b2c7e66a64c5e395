# the floorplan read takes the placement of components that the netlist has and stops at
# any other, so only the macros stay
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(RANGE_BASE_DEF)

set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    odb::dbInst_destroy $inst
    incr removed
}
utl::info FLW 940 "$removed cells left out, [llength [$block getInsts]] macros kept"

# the clock tree's trunk rule is made again by the clock-tree stage, which fails on a rule
# of the same name, so the written DEF drops it, and with it the nets, which name it and
# which the netlist brings anyway
set scratch $::env(RANGE_FROZEN_DEF).full
write_def $scratch
set channel [open $scratch]
set text [read $channel]
close $channel
regsub {NONDEFAULTRULES .*?END NONDEFAULTRULES\n} $text {} text
regsub {\nNETS \d+ ;.*?END NETS\n} $text "\n" text
set channel [open $::env(RANGE_FROZEN_DEF) w]
puts -nonewline $channel $text
close $channel
file delete $scratch
