# a tester clock of 2.5 ns, too fast for the scan enable tree
create_clock -name core_clk -period 2500 [get_ports core_clk]
create_clock -name reg_clk -period 2500 [get_ports reg_clk]
