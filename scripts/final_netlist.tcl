# the routed layout is read from its DEF, since the database of the flow is kept only
# in the router's own format.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(CHECK_MACROS) {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# taps, fill and decaps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST)
