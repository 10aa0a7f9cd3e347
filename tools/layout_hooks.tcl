# laypnr's own options for the layout scripts in flow/, sourced by flow/stage.tcl

# Hold repair keeps no slack in hand at endpoints that already meet the margin.
set ::hold_repair_options {-hold_missed_only}

# The timing model times the inputs of a gate that carry one signal one at a time, as
# the sign-off command does; laypnr's default times them as switching together.
proc before_timing_model {} {
    set_joint_inputs 0
}

# A level that sets a leaf slew has its tree built to it.
if {[info exists ::cts_leaf_slew]} { set ::cts_options [list -max_slew $::cts_leaf_slew] }

# A level that spends slack for power has setup repair downsize and unbuffer what has
# slack beyond its target.
if {[info exists ::spend_slack]} {
    proc after_open {} { set_opt_config -spend_slack $::spend_slack }
}
