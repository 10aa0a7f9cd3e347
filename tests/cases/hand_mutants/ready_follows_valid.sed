# tf_ready follows tf_valid in the same cycle: the mid-cycle check of the testbench must fail
s/^  assign tf_ready = ready_q && input_enable && !reset;$/  assign tf_ready = ready_q \&\& input_enable \&\& !reset \&\& tf_valid;/
