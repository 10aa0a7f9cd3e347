# laypnr's own options for the layout scripts in flow/, sourced by flow/stage.tcl

# Hold repair keeps no slack in hand at endpoints that already meet the margin.
set ::hold_repair_options {-hold_missed_only}

# The timing model times the inputs of a gate that carry one signal one at a time, as
# the sign-off command does; laypnr's default times them as switching together.
proc before_timing_model {} {
    set_joint_inputs 0
}
