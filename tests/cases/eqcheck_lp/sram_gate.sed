# SRAM 0's clock gate opens on SRAM 1's chip enable.
/u_sram0_clock_gate (/,/);/ s/(chip_enable_q\[0\])/(chip_enable_q[1])/
