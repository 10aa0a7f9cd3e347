# Bad input of the SRAM clock lead check: DL0's clock wire taken as 20 ps long
set pin [get_pins u_delay_line.u_sram0.u_macro/clk]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $pin 20.0
