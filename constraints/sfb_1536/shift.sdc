# Tweed-SFB 1.536 GHz grade, scan shift mode (ps, fF)
# Shift keeps the 200 MHz tester clock. The reset bound of the shared port constraints is
# one functional period of the grade.
set core_period 651.0
source constraints/sfb_shift.sdc
