source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/$::env(STAGE).def
