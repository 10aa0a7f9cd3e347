# Scan stitch by location, after global placement

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] netlist.tcl]

open_stage place_global

set block [ord::get_db_block]

# scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_source $inst]
    if {$clock eq ""} { error "no clock port reaches [$inst getName]" }
    dict set domain $inst $clock
    lappend flops $inst
}
set clocks [lsort -unique [dict values $domain]]
puts "scan_stitch: [llength $flops] scan flops on [join $clocks {, }]"

# A chain must not end on a synchronizer's first stage.
set first_stages {}
foreach inst $flops {
    foreach source [registers_behind $inst] {
        if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
            dict set first_stages $inst 1
        }
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# chains
# The flops are cut into vertical strips of equal count, one a chain. Each chain runs north
# up the west half of its strip and back south down the east half, so that it starts and
# ends near the scan pins on the south edge. Within a chain the core_clk flops come first.
proc center {inst axis} {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    expr {$axis eq "x" ? $x + [$master getWidth] / 2 : $y + [$master getHeight] / 2}
}
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst [center $inst x] }]]
set count [llength $by_x]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    set strip [lmap entry [lrange $by_x $first $last] { lindex $entry 0 }]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lmap inst [lrange $strip 0 [expr {$half - 1}]] { list $inst [center $inst y] }]]
    set south [lsort -integer -decreasing -index 1 [lmap inst [lrange $strip $half end] { list $inst [center $inst y] }]]
    set order [lmap entry [concat $north $south] { lindex $entry 0 }]
    set ordered {}
    foreach clock [concat core_clk [lsearch -all -inline -not $clocks core_clk]] {
        lappend ordered {*}[lmap inst $order { expr {[dict get $domain $inst] eq $clock ? $inst : [continue]} }]
    }
    if {[dict exists $first_stages [lindex $ordered end]]} {
        for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
            set inst [lindex $ordered $index]
            if {![dict exists $first_stages $inst] && [dict get $domain $inst] eq [dict get $domain [lindex $ordered end]]} {
                set ordered [lreplace $ordered $index $index]
                lappend ordered $inst
                break
            }
        }
    }
    lappend chains $ordered
}

# scan ports, west to east
set ports [lsort -integer -index 1 [lmap index [lsearch -all [lmap bterm [$block getBTerms] { string match scan_in* [$bterm getName] }] 1] {
    set bterm [lindex [$block getBTerms] $index]
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    list $bit [lindex [$bterm getFirstPinLocation] 1]
}]]
if {[llength $ports] != $scan_chain_count} { error "expected $scan_chain_count scan_in ports, found [llength $ports]" }

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# stitch
set lockups 0
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set lockup_cell [[ord::get_db] findMaster $lockup_master]
foreach chain $chains port $ports {
    set bit [lindex $port 0]
    set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set previous_flop NULL
    foreach inst $chain {
        # A lockup latch, open while the launching clock is low, holds the bit across a change of domain.
        if {$previous_flop ne "NULL" && [dict get $domain $previous_flop] ne [dict get $domain $inst]} {
            set latch [odb::dbInst_create $block $lockup_cell "scan_lockup_$bit"]
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [net_of $latch Q]
            $latch setLocation {*}[$previous_flop getLocation]
            $latch setPlacementStatus PLACED
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [net_of $inst QN]
        set previous_flop $inst
    }

    # scan out
    set out [$block findBTerm "scan_out\[$bit\]"]
    set tied [$out getNet]
    set port_net [odb::dbNet_create $block "scan_out_$bit"]
    $out disconnect
    $out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[$previous_flop getLocation]
    $buffer setPlacementStatus PLACED
    remove_dead_ties $tied
    puts [format "scan_stitch: chain %2d, %4d flops, %s" $bit [llength $chain] [join [lsort -unique [lmap inst $chain { dict get $domain $inst }]] " then "]]
}
puts "scan_stitch: $lockups lockup latches"

# scan enable root
# The enable is buffered at its pin on the south edge, ahead of the tree that placement
# built for its loads.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set loads [lmap iterm [$enable_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set tree_net [odb::dbNet_create $block scan_enable_tree]
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tree_net
}
set root [odb::dbInst_create $block [[ord::get_db] findMaster $scan_enable_root_master] scan_enable_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $tree_net
lassign [$enable_port getFirstPinLocation] found pin_x pin_y
$root setLocation $pin_x [[$block getCoreArea] yMin]
$root setPlacementStatus PLACED

set lengths [lmap chain $chains { llength $chain }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > $shortest * (1 + $scan_balance)} { error "chains range from $shortest to $longest flops" }

# The stitched layout is made legal here too, so that the checks after global placement
# see cells on rows and clear of the keep-out.
detailed_placement

# checks
global_connect
estimate_parasitics -placement
check_unconstrained
check_macros
check_supply 0
save_stage scan_stitch
write_def $build_dir/scan_stitch.def
write_verilog $build_dir/scan_stitch.v
