# Tweed-SFB low-power block, scan shift mode (ps, fF)
source constraints/sfb_shift.sdc
