# Tweed-SFB functional mode (ps, fF)
set_cmd_units -time ps -capacitance fF

# core_clk, 1.2288 GHz from the DAC clock divider
# A faster grade sets core_period in its own constraints before it reads this file.
if {![info exists core_period]} { set core_period 813.8 }
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# reg_clk, 250 MHz
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Scan capture runs in this mode with the scan enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/sfb_interface.sdc

# scan ports
# They carry no data in this mode, so they have no budget. Each path through them is
# bounded to one core clock period instead.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

# clock domain crossings
# The two clocks are asynchronous. Every path between them ends in a two-flop synchronizer
# or in a register that loads held data only after a synchronized handshake, so each path is
# bounded to one core clock period and has no hold requirement.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
