# Tweed-SFB 1.536 GHz grade, functional mode (ps, fF)
# core_clk at 1.536 GHz, for a DAC at 6.144 GS/s; port budgets stay in time
set core_period 651.0
source constraints/sfb_func.sdc
