# Spare-cell clusters added to the frozen, released layout of 1.1, for a later metal-only change

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
set eco_prefix eco12_

# Release 1.2 starts from 1.1's final layout; the grade names its own (SPARES_START).
open_stage_corners [expr {[info exists ::env(SPARES_START)] ? $::env(SPARES_START) : "eco_repair"}]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set wires_before [wire_signatures]
freeze_layout
global_route -start_incremental

# The plan names each cluster, its clock leaf and each cell with its place and the fill
# under it; scripts/spare_plan.py writes it from 1.1's final DEF.
set touched_nets {}
set spare_cells {}
set spare_clock_buffers {}
set removed_fill {}

proc spare_cluster {name kind unit leaf} {
    set ::cluster_low [odb::dbNet_create $::block ${name}_low]
    set ::cluster_high [odb::dbNet_create $::block ${name}_high]
    set ::cluster_leaf [$::block findNet $leaf]
    if {$::cluster_leaf eq "NULL"} { error "spares: no clock leaf $leaf for $name" }
    lappend ::touched_nets $::cluster_low $::cluster_high
    if {[lsearch -exact $::touched_nets $::cluster_leaf] < 0} { lappend ::touched_nets $::cluster_leaf }
}

# A cluster far from its leaf has a clock buffer of its own, fed from the leaf, and the
# cluster's flops and clock gate hang on the buffer's net.
proc spare_clock {name master x y orient fill} {
    remove_fill $name $fill
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block [string map {clkbuf_ {}} $name]_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $::cluster_leaf
    [$inst findITerm Y] connect $net
    set ::cluster_leaf $net
    lappend ::touched_nets $net
    lappend ::spare_clock_buffers $inst
}

proc remove_fill {name fill} {
    foreach fill_name $fill {
        if {[lsearch -exact $::removed_fill $fill_name] >= 0} continue
        set inst [$::block findInst $fill_name]
        if {$inst eq "NULL" || [lsearch -exact $::filler_masters [[$inst getMaster] getName]] < 0} {
            error "spares: $fill_name under $name is not a fill cell of the layout"
        }
        odb::dbInst_destroy $inst
        lappend ::removed_fill $fill_name
    }
}

proc spare_cell {name master x y orient fill} {
    foreach fill_name $fill {
        if {[lsearch -exact $::removed_fill $fill_name] >= 0} continue
        set inst [$::block findInst $fill_name]
        if {$inst eq "NULL" || [lsearch -exact $::filler_masters [[$inst getMaster] getName]] < 0} {
            error "spares: $fill_name under $name is not a fill cell of the layout"
        }
        odb::dbInst_destroy $inst
        lappend ::removed_fill $fill_name
    }
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "spares: no cell $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED

    # Ties: a flop's and the clock gate's inputs on the low net, so that the gate stays shut
    # and no data path is added; a gate's inputs on the high net, to share the load.
    set sequential [regexp {^(SDF|ICG)} $master]
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[string match TIELO* $master] && [$iterm isOutputSignal]} {
            $iterm connect $::cluster_low
        } elseif {[string match TIEHI* $master] && [$iterm isOutputSignal]} {
            $iterm connect $::cluster_high
        } elseif {[$iterm isOutputSignal]} {
            continue
        } elseif {$sequential && $pin eq "CLK"} {
            $iterm connect $::cluster_leaf
        } elseif {$sequential} {
            $iterm connect $::cluster_low
        } else {
            $iterm connect $::cluster_high
        }
    }
    lappend ::spare_cells $inst
}

source $::env(SPARE_PLAN)
puts "spares: [llength $spare_cells] spare cells placed, [llength $removed_fill] fill cells removed under them"
if {[llength $spare_clock_buffers]} {
    puts "spares: [llength $spare_clock_buffers] clusters clocked through buffers of their own"
}
check_placement -verbose

# routing of the tie nets and of the clock leaves that gained spare sinks
set named [route_changed_nets $touched_nets $reports_dir/spares_drc.rpt]
filler_placement -prefix ${eco_prefix}FILLER_ $filler_masters
global_connect
check_placement -verbose
check_routing $reports_dir/spares_check.rpt

# changes
release_layout
report_changes $reports_dir/spares_changes.txt $wires_before
set out [open $reports_dir/spares_changes.txt a]
foreach name $removed_fill { puts $out "fill removed $name" }
foreach name $named { puts $out "named by the router $name" }
close $out

# checks
check_macros
check_supply
save_stage spares
write_def $build_dir/spares.def
write_verilog $build_dir/spares.v

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
