# The core reset pin no longer reaches the core's reset synchronizer, in the RTL and in a netlist.
s/\.reset_n (core_rst_n)/.reset_n (1'b1)/
/u_core_reset_sync\.stage_q\[0\]/,/);/s/\.D(core_rst_n)/.D(1'b1)/
