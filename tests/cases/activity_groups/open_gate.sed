# expect: SRAM clock edges off their chip-enable cycles: u_delay_line.u_sram0.u_macro
/u_delay_line.u_sram0.u_macro.clk)/s/{[0-9.e+]* /{2.45654e+09 /
