# the kit has one model of extraction rules, which serves every corner
read_db $::env(VIEWS_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
