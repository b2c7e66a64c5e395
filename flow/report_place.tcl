source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set report $::env(REPORTS_DIR)/place_summary.txt

# timing at the slow corner, wires estimated from the placement
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 >> $report
