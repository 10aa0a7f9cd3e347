# Tweed-SFB compact outline, scan shift mode (ps, fF)
source constraints/sfb_shift.sdc
