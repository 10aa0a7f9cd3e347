# Port environment and budgets of both modes

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {tf_ready dac_data[*]}]
set_load 10 [get_ports {reg_ack reg_rdata[*] scan_out[*]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their delays carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# transform input, west
set_input_delay {*}$core_outside -max 330 [get_ports {tf_valid tf_last tf_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {tf_valid tf_last tf_data[*]}]
set_output_delay {*}$core_outside -max 330 [get_ports tf_ready]
set_output_delay {*}$core_outside -min 0 [get_ports tf_ready]

# DAC output, east
set_output_delay {*}$core_outside -max 410 [get_ports {dac_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {dac_data[*]}]

# register port, north
set_input_delay {*}$reg_outside -max 1800 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# resets
# Each reset pin enters a two-flop synchronizer in every domain that it resets. Its input
# delay keeps the hold check, and the bound of one core clock period keeps the path short
# whatever clock it is captured by.
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
