# CLOCKS
set core_period 1000 ;# the grade's functional clk, which bounds the register-port crossing
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way in place of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x34 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE
# Every scan flop takes its scan input while shifting, and the clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]
set shift_budget [expr {0.4 * $shift_period}]

# scan chains, chain 0 on reg_clk
set_input_delay {*}$reg_edge -max $shift_budget [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max $shift_budget [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max $shift_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $shift_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# functional ports on clk
set core_in [get_ports {in_valid in_data[*] crd_return[*]}]
set core_out [get_ports {in_ready deq_valid deq_data[*]}]
set_input_delay {*}$core_edge -max $shift_budget $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max $shift_budget $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max $shift_budget $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max $shift_budget $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# REGISTER PORT CROSSING
set core_side [get_cells {*u_reg_bridge*u_request_sync*stage1* *u_reg_bridge*access_*}]
set port_side [get_cells {*u_reg_bridge*u_done_sync*stage1* *u_reg_port*reg_rdata*}]

# The scan flops' data pins stay timed while shifting, so the register-port crossing keeps its functional
# bound of one core cycle. No chain crosses between the clocks, since chain 0 holds every reg_clk flop.
set crossing_bound $core_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to $core_side
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $port_side
set_false_path -hold -from [get_clocks reg_clk] -to $core_side
set_false_path -hold -from [get_clocks clk] -to $port_side
