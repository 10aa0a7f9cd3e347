# Tweed-SFB scan shift mode (ps, fF)
set_cmd_units -time ps -capacitance fF

# Both clock ports take the 200 MHz tester clock and are timed together, so a chain
# may pass from one domain to the other through a lockup latch.
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# The scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]

# The reset bound of the port constraints is one functional period, which a faster grade
# sets in its own constraints before it reads this file.
if {![info exists core_period]} { set core_period 813.8 }
source constraints/sfb_interface.sdc

# scan ports, south
set_input_delay {*}$core_outside -max 1000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
