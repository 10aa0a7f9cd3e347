# Tweed-SFB low-power block, functional mode (ps, fF)
# The block keeps the clocks and port budgets of release 1.3.
source constraints/sfb_func.sdc
