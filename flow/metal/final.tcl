# the spliced layout as a database and a netlist, as the flow's last stage leaves them

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_final.def
write_db $::env(RESULTS_DIR)/6_final.odb

source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v

# a copy without the scan outputs, which the RTL ties low, is compared with the RTL
foreach index {0 1 2 3 4 5 6 7} {
  odb::dbBTerm_destroy [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
}
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final_functional.v
