# laypnr's own options for the ECO stages, sourced by flow/eco_frozen.tcl

# The repair of a frozen layout moves no cell and places nothing again: new cells find
# their places in the fill afterwards, and registers are never copied.
set ::eco_repair_options {-skip_cell_moves -skip_placing_again -copy_registers off}
