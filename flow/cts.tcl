# Clock trees, then repair with propagated clocks in both modes

source [file join [file dirname [info script]] corners.tcl]

open_stage_corners place_detail 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# port buffers
# Every switching port meets a buffer of its own. The scan enable already has one, and
# the clock ports get the trees' roots.
buffer_ports -inputs -outputs

# trees
clock_tree_synthesis -max_skew $cts_max_skew {*}$cts_options
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# reg_clk follows core_clk
# In shift mode both clock ports take the tester clock, so the short reg_clk tree would
# clock its registers some 150 ps before the core registers that they feed. Delay
# buffers at its root bring its mean arrival up to core_clk's, in place of hold buffers
# on every crossing path.
set root_net [[$block findBTerm reg_clk] getNet]
lassign [[$block findBTerm reg_clk] getFirstPinLocation] found pin_x pin_y
set core [$block getCoreArea]
set root_place [list [expr {double($pin_x) / [$block getDefUnits]}] [expr {double([$core yMax]) / [$block getDefUnits] - 2.0}]]
set target [mean_clock_arrival core_clk slow]
for {set stage 0} {[mean_clock_arrival reg_clk slow] < $target - $clock_follow_tolerance} {incr stage} {
    if {$stage >= 40} { error "reg_clk does not reach core_clk's arrival" }
    insert_buffer -net [$root_net getName] -buffer_cell $clock_delay_master -location $root_place \
        -buffer_name reg_clk_delay_$stage -net_name reg_clk_delay_$stage
    estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on reg_clk, mean arrival %.1f ps against core_clk's %.1f ps" \
    $stage [mean_clock_arrival reg_clk slow] $target]
read_modes
estimate_parasitics -placement

# SRAM clocks ahead of the flops
# The SRAMs ask 50 ps of hold on every input, more than a flop's clock-to-output, and
# the tree built them to the flops' arrival, so most of their inputs needed a hold
# buffer. Each SRAM's clock pin is taken from a core_clk tree net that arrives earlier,
# through a buffer of its own placed beside the pin. The pin's 25 fF then hangs on that
# buffer, and the tree net carries only the buffer's input and the wire to it, so its
# registers keep their arrival. Of the nets that meet the lead at FF within the
# tolerance, the nearest is taken. The SRAM input paths keep over 300 ps of setup slack at SS, and the read
# paths gain the lead.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set mean [mean_clock_arrival core_clk fast]
set target [expr {$mean - $sram_clock_lead}]
set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set tree_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_*core_clk [[$driver getInst] getName]]} continue
    set arrival [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_min_rise]
    if {$arrival <= $target && $arrival >= $target - $sram_clock_window} {
        lappend tree_nets [list $net {*}[[$driver getInst] getLocation]]
    }
}

# beside the clock pin, in the channel that the SRAM's pins face
proc beside_pin {inst} {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set box [$inst getBBox]
    set gap [expr {round(($::macro_halo + 0.5) * $::dbu)}]
    if {$x - [$box xMin] < [$box xMax] - $x} {
        return [list [expr {[$box xMin] - $gap - [$::sram_buffer_master getWidth]}] $y]
    }
    return [list [expr {[$box xMax] + $gap}] $y]
}

# An SRAM behind a clock gate of its own has that gate in the buffer's place. The gate is
# given the buffer's drive, moved beside the pin and fed from the chosen tree net, so the
# pin keeps its lead and no buffer adds to the gate's delay.
proc sram_clock_gate {inst} {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        return ""
    }
    return [$driver getInst]
}

# A tree buffer that fed only the moved gate now drives nothing, and goes with its net.
proc remove_unloaded_buffers {net} {
    while {[llength [$net getITerms]] == 1 && [$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} return
        set buffer [$driver getInst]
        set upstream [[$buffer findITerm A] getNet]
        puts "cts: [$buffer getName] fed only the moved gate and is removed"
        set ::tree_nets [lsearch -all -inline -exact -not -index 0 $::tree_nets $net]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc hang_sram_gate {gate net place} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    $gate setLocation {*}$place
    $gate setPlacementStatus PLACED
}

proc hang_sram_clock {inst net place} {
    set index [llength $::sram_clock_buffers]
    set buffer [odb::dbInst_create $::block $::sram_buffer_master "sram_clock_buffer_$index"]
    set buffered [odb::dbNet_create $::block "sram_clock_$index"]
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $buffered
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    return [list $buffer $buffered]
}

# A gated SRAM takes the nearest tree net that brings its pin within the tolerance of the
# aimed lead, or else the one that comes closest.
proc hang_gate_nearest {inst gate candidates place target} {
    set gate_net [[$gate findITerm CLK] getNet]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net distance
        hang_sram_gate $gate $net $place
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 2]} { set best [list $net $distance $miss] }
        if {$miss <= $::sram_clock_tolerance} break
    }
    if {$best eq ""} { error "no core_clk tree net arrives ahead of [$inst getName]" }
    lassign $best net distance miss
    hang_sram_gate $gate $net $place
    if {$net ne $gate_net} { remove_unloaded_buffers $gate_net }
    estimate_parasitics -placement
    set note [expr {$miss <= $::sram_clock_tolerance ? "" : ", outside the tolerance"}]
    puts [format "cts: %s clocked through its gate %s from %s, %.1f um away, lead %.1f ps at FF%s" \
        [$inst getName] [$gate getName] [$net getName] [expr {$distance / double($::dbu)}] \
        [expr {$target + $::sram_clock_lead - [get_property [get_pins [$inst getName]/clk] arrival_min_rise]}] $note]
}

set sram_gates {}
set sram_clock_buffers {}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} { lappend srams $inst }
}
foreach inst $srams {
    set clock_pin [$inst findITerm clk]
    set tree_net [$clock_pin getNet]
    lassign [$clock_pin getAvgXY] found x y
    set place [beside_pin $inst]
    set candidates [lsort -integer -index 1 [lmap candidate $tree_nets {
        lassign $candidate net nx ny
        list $net [expr {abs($nx - $x) + abs($ny - $y)}]
    }]]
    set best ""
    set gate [sram_clock_gate $inst]
    if {$gate ne ""} {
        $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate_master]
        lappend sram_gates [list $inst $gate]
        hang_gate_nearest $inst $gate $candidates $place $target
        continue
    }
    foreach candidate $candidates {
        lassign $candidate net distance
        lassign [hang_sram_clock $inst $net $place] buffer buffered
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/clk] arrival_min_rise]
        set miss [expr {abs($arrival - $target)}]
        if {$best eq "" || $miss < [lindex $best 2]} { set best [list $net $distance $miss $arrival] }
        $clock_pin disconnect
        $clock_pin connect $tree_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
        if {$miss <= $sram_clock_tolerance} break
    }
    if {$best eq ""} { error "no core_clk tree net arrives ahead of [$inst getName]" }
    lassign $best net distance miss arrival
    lappend sram_clock_buffers [lindex [hang_sram_clock $inst $net $place] 0]
    set note [expr {$miss <= $sram_clock_tolerance ? "" : ", outside the tolerance"}]
    puts [format "cts: %s clocked through its buffer from %s, %.1f um away, lead %.1f ps at FF%s" \
        [$inst getName] [$net getName] [expr {$distance / double($dbu)}] [expr {$mean - $arrival}] $note]
}
estimate_parasitics -placement
puts [format "cts: core_clk mean arrival at FF %.1f ps before the SRAM moves, %.1f ps after" $mean [mean_clock_arrival core_clk fast]]


source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# repair
repair_design_with_enable
repair_timing -setup -setup_margin $setup_margin
report_hold_classes $reports_dir/cts_hold_before.txt "cts: FF hold before repair" $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
detailed_placement
check_placement -verbose

# checks
global_connect
read_modes
estimate_parasitics -placement
check_macros
check_supply
report_design_area
report_clock_skew
report_clock_latency
foreach scene {slow fast shift_slow shift_fast} {
    puts "mean arrival $scene: core_clk [format %.1f [mean_clock_arrival core_clk $scene]] reg_clk [format %.1f [mean_clock_arrival reg_clk $scene]]"
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/cts_ends.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports_dir/cts_hold_ends.txt
report_hold_classes $reports_dir/cts_hold_after.txt "cts: FF hold after repair" $hold_margin 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        puts [format "cts: %s clock lead at FF %.1f ps" [$inst getName] \
            [expr {[mean_clock_arrival core_clk fast] - [get_property [get_pins [$inst getName]/clk] arrival_min_rise]}]]
    }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/cts_paths.txt
save_stage cts
