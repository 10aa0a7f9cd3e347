# Scan swap: plain flops become scan flops, and the clock gates' test enable joins scan_en

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist.tcl]

open_stage pdn

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# reset synchronizers
# Their flops stay plain and off the chains, so that a shift never releases a reset.
set reset_stages {}
foreach port {core_rst_n reg_rst_n} {
    set front [[$block findBTerm $port] getNet]
    for {set stage 0} {$stage < 2} {incr stage} {
        set next {}
        foreach inst [flops_fed_by $front] {
            lappend reset_stages $inst
            lappend next [[$inst findITerm QN] getNet]
        }
        set front $next
    }
}
puts "scan_swap: [llength $reset_stages] reset synchronizer flops stay plain: [lsort [lmap inst $reset_stages { $inst getName }]]"

# swap
# The scan flop has two more pins than its plain twin, so it takes the plain flop's place,
# name, nets and region.
proc replace_flop {inst twin scan_enable} {
    set name [$inst getName]
    set region [$inst getRegion]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [ord::get_db_block] $twin $name]
    dict for {pin net} $nets { if {$net ne "NULL"} { [$scan findITerm $pin] connect $net } }
    [$scan findITerm SE] connect $scan_enable
    if {$region ne "NULL"} { $region addInst $scan }
}

set swapped 0
set reset_names [lmap inst $reset_stages { $inst getName }]
foreach inst [$block getInsts] {
    if {[$inst getName] in $reset_names} continue
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_swap_masters {
        if {![string match ${plain}_* $name]} continue
        set twin [[ord::get_db] findMaster [string map [list $plain $scan] $name]]
        if {$twin eq "NULL"} { error "no scan twin for $name" }
        replace_flop $inst $twin $scan_enable
        incr swapped
        break
    }
}

# every remaining flop is a reset stage
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && [$inst getName] ni $reset_names} {
        set name [[$inst getMaster] getName]
        if {![string match SDF* $name] && ![string match ICG* $name]} { error "[$inst getName] ($name) has no scan twin" }
    }
}
puts "scan_swap: $swapped flops swapped"

# clock gates
# Their test enable opens every gate during shift.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm SE]
    set tied [$enable getNet]
    if {$tied eq $scan_enable} continue
    $enable disconnect
    $enable connect $scan_enable
    incr gates
    if {$tied ne "NULL"} { remove_dead_ties $tied }
}
puts "scan_swap: $gates clock gates joined scan_en"

global_connect
check_supply 0
save_stage scan_swap
