# CLOCKS
set core_period 1000 ;# the grade's clk, as in its design description and locked limits
set reg_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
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
# The chains do not shift in functional mode, and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge [at_mean_arrival reg_clk]

# descriptor input
set descriptor_in [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_edge -max 450 $descriptor_in
set_input_delay {*}$core_edge -min 0 $descriptor_in
set_output_delay {*}$core_edge -max 450 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0 [get_ports in_ready]

# dequeue output
set dequeue_out [get_ports {deq_valid deq_data[*]}]
set_output_delay {*}$core_edge -max 500 $dequeue_out
set_output_delay {*}$core_edge -min 0 $dequeue_out

# credit returns
set_input_delay {*}$core_edge -max 580 [get_ports {crd_return[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {crd_return[*]}]

# register port
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 4000 $register_in
set_input_delay {*}$reg_edge -min 0 $register_in
set_output_delay {*}$reg_edge -max 4000 $register_out
set_output_delay {*}$reg_edge -min 0 $register_out

# scan ports, 40% of their chain's clock
set_input_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_edge -max [expr {0.4 * $reg_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[0]}]
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# RESETS
# Both resets assert asynchronously and are released through their own reset_sync, so the raw reset only has
# to reach those flops within one core cycle. Removal and hold are left to the synchronizers.
set async_resets [get_ports {rst_n reg_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# REGISTER PORT CROSSING
set core_side [get_cells {*u_reg_bridge*u_request_sync*stage1* *u_reg_bridge*access_*}]
set port_side [get_cells {*u_reg_bridge*u_done_sync*stage1* *u_reg_port*reg_rdata*}]

# The request and done levels cross through two-flop sync_cells. The request fields and the read data are held
# while the request is up and are captured only behind a synchronized level, so one core cycle of wire keeps
# them well inside the two-cycle synchronizer delay.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to $core_side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to $port_side
set_false_path -hold -from [get_clocks reg_clk] -to $core_side
set_false_path -hold -from [get_clocks clk] -to $port_side
