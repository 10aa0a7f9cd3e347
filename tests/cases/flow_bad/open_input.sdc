# Functional constraints with one transform input left without a delay
source constraints/sfb_func.sdc

# tf_valid loses its budget, so its paths are unconstrained and the stage must stop.
set_input_delay 0 -clock core_clk [get_ports tf_valid]
unset_input_delay -clock core_clk [get_ports tf_valid]
