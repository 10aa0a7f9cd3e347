# The spliced DEF of a metal-only step read back into a database, and checked

source [file join [file dirname [info script]] corners.tcl]

set stage $::env(METAL_STAGE)
read_kit
read_def $build_dir/$stage.def

set antennas [check_antennas -report_file $reports_dir/${stage}_antennas.txt]
if {$antennas > 0} { error "metal check: $antennas antenna violations" }
check_routing $reports_dir/${stage}_check.rpt
check_macros
check_supply

save_stage $stage
write_verilog $build_dir/$stage.v

# The database is read from the DEF, which stays the step's source. The DEF takes the
# database's date, so that a reader that falls back on a DEF as new as its database (the
# open timer reads an older schema) takes this one.
file mtime $build_dir/$stage.def [file mtime $build_dir/$stage.odb]
