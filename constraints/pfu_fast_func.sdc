# the 1.05 GHz grade: release 1.2's functional constraints with the core clock at 952 ps.
# The port budgets keep their values in picoseconds, as the grade's limits give them.
set core_period 952
set apb_period 10000

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode is tied low in functional operation. It only selects the raw resets in place
# of the synchronized ones for scan, so no functional path runs through it.
set_case_analysis 0 [get_ports test_mode]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAM views are typical only, so they take twice the variation of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_budget {reference delay inputs outputs} {
    set_input_delay {*}$reference -max $delay [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
    set_output_delay {*}$reference -max $delay [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
}

# west edge
port_budget $core 400 {miss*_valid miss*_data* ack_valid ack_id* ack_clients*} {miss*_ready ack_ready}
port_budget $core 450 {relay_valid relay_data* resolution_valid resolution_data*} {relay_ready resolution_ready}

# east edge
port_budget $core 400 {fault_credit forward_ready} {fault_valid fault_data* fault_active forward_valid forward_data*}
port_budget $core 450 {replay_ready} {replay_valid replay_data*}
port_budget $core 550 {invalidate_ready} {invalidate_valid invalidate_data*}

# apb
port_budget $apb [expr {0.45 * $apb_period}] {psel penable pwrite paddr* pwdata*} {prdata* pready pslverr}

# test
# chains 0 to 6 and the scan enable belong to the core clock, and chain 7 to the APB clock,
# so each scan pin is timed against the clock of the flops it reaches.
port_budget $core [expr {0.45 * $core_period}] {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $apb [expr {0.45 * $apb_period}] {scan_in[7]} {scan_out[7]}

# resets
# both resets are asynchronous and enter through their own synchronizers, so only
# a bound of one core period is kept on them, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb handshake
# request and acknowledge pass two-flop synchronizers, and address, write data and read data
# are held steady around them. The crossing keeps a bound of one core period in each
# direction, and hold is not checked across it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
