# Hand-off views of the routed block at one corner

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set views_dir $build_dir/views
file mkdir $views_dir

# One corner is loaded, so that the model takes that corner's clock-to-output alone.
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs $kit_corner] { read_liberty $lib }
read_db $build_dir/route_detail.odb

# constraints without drivers
# The model would count the input driver into every arc, the clock port's too, so the
# views are written from a copy of the functional constraints without set_driving_cell.
proc copy_without_drivers {source target replacements} {
    set in [open $source]
    set lines [split [read $in] \n]
    close $in
    set out [open $target w]
    foreach line $lines {
        if {[regexp {^\s*set_driving_cell\M} $line]} continue
        puts $out [string map $replacements $line]
    }
    close $out
}
set interface_sdc [file join [file dirname $::env(SDC_FILE)] sfb_interface.sdc]
set bare_interface $views_dir/sfb_interface_$corner.sdc
set bare_func $views_dir/sfb_func_$corner.sdc
copy_without_drivers $interface_sdc $bare_interface {}
copy_without_drivers $::env(SDC_FILE) $bare_func [list "source $interface_sdc" "source $bare_interface"]
set ::clock_tree_built 1
read_constraints $bare_func

# parasitics
# The kit has one set of extraction rules, so the three corners share the same wires.
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/sfb_$corner.spef
read_spef $views_dir/sfb_$corner.spef
report_worst_slack -max
report_worst_slack -min

# timing model
write_timing_model -library_name sfb_$corner -cell_name sfb $views_dir/sfb_$corner.lib
file delete $bare_func $bare_interface

# abstract, netlist and constraints, once
if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/sfb.lef
    # Fillers have no Liberty view, so they are taken out of this session's copy before
    # the netlist is written.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} { odb::dbInst_destroy $inst }
    }
    write_verilog $views_dir/sfb.v
    file copy -force $::env(SDC_FILE) $interface_sdc $::env(SHIFT_SDC_FILE) $views_dir
}
