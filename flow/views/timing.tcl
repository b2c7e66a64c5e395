source [file dirname [info script]]/load.tcl

# a load set after the parasitics is timed wrongly until they are read again
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# the source latency belongs to the chip's tree, not to the block
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
write_timing_model -library_name pfu_$::env(VIEWS_MODE)_$corner -cell_name pfu $::env(VIEWS_LIB)
