# Tweed-SFB compact outline, functional mode (ps, fF)
# The derivative keeps the clocks and port budgets of release 1.3.
source constraints/sfb_func.sdc
