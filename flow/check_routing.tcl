# Router check of the routed block, after an optional damage script

source [file join [file dirname [info script]] corners.tcl]

read_kit
read_db $build_dir/route_detail.odb
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }
check_routing $reports_dir/check_routing.rpt
