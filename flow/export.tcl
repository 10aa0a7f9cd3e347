# DEF and netlist of a stage before routing, for the power estimate

source [file join [file dirname [info script]] stage.tcl]

set stage $::env(STAGE)
read_kit
read_db $build_dir/$stage.odb
file mkdir $build_dir/estimate
write_def $build_dir/estimate/$stage.def
write_verilog $build_dir/estimate/$stage.v
