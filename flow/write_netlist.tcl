source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc
# taps, fill and decaps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$::env(STAGE).v

# a copy without the scan outputs, which the RTL ties low, is compared with the RTL.
foreach index {0 1 2 3 4 5 6 7} {
    odb::dbBTerm_destroy [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$::env(STAGE)_functional.v
