# Functional constraints with one exception that names a register the design lacks
source constraints/sfb_func.sdc

# This path does not exist, so the stage must stop.
set_false_path -to [get_pins no_such_register/D]
