set shift_period 10000

# clocks
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode is defined by both test pins high, which selects the scan inputs of
# every flop and the raw resets in place of the synchronized ones.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set port_delay [expr {0.45 * $shift_period}]

proc port_budget {reference delay inputs outputs} {
    set_input_delay {*}$reference -max $delay [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
    set_output_delay {*}$reference -max $delay [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
}

# west and east edges
port_budget $core $port_delay {miss*_valid miss*_data* ack_valid ack_id* ack_clients*} {miss*_ready ack_ready}
port_budget $core $port_delay {relay_valid relay_data* resolution_valid resolution_data*} {relay_ready resolution_ready}
port_budget $core $port_delay {fault_credit forward_ready replay_ready invalidate_ready} {fault_valid fault_data* fault_active forward_valid forward_data* replay_valid replay_data* invalidate_valid invalidate_data*}

# north edge
port_budget $apb $port_delay {psel penable pwrite paddr* pwdata*} {prdata* pready pslverr}
port_budget $core $port_delay {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $apb $port_delay {scan_in[7]} {scan_out[7]}

# resets
# both resets are asynchronous inputs, so they keep a bound of one shift period
# and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# apb handshake
# the two clocks stay asynchronous in shift, and no chain crosses between them.
# functional crossings keep a bound of one shift period and no hold check.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
