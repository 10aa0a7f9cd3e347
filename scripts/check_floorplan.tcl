# Floorplan and scan targets of the placed sfb block, checked on its DEF

source flow/settings.tcl
source flow/netlist.tcl
source flow/abstract.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF)
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }

set failures 0
proc verdict {rule ok detail} {
    if {$ok} {
        puts "PASS $rule: $detail"
    } else {
        puts "FAIL $rule: $detail"
        incr ::failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set keepout [list [expr {[$die xMax] - round($keepout_size * $dbu)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round($keepout_size * $dbu)}]]
proc overlaps {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}

set macros {}
set cell_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    # fill and decap cells of a routed layout count as free core
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set macro_area 0.0
foreach inst $macros {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}

# utilization and outline
set free_core [expr {[um [$core dx]] * [um [$core dy]] - $keepout_size * $keepout_size}]
set utilization [expr {($cell_area + $macro_area) / $free_core}]
if {[info exists kept_abstract]} {
    # A grade in the kept outline has no start of its own to hold, only the bound.
    verdict utilization [expr {$utilization <= $start_utilization_limit}] \
        [format "%.1f%% of the core less the keep-out (at most %.0f%%)" [expr {100 * $utilization}] [expr {100 * $start_utilization_limit}]]
} elseif {[info exists start_utilization_tolerance]} {
    # The compact outline starts at its setting within the tolerance. A layout without a
    # clock tree is taken as the start; once the tree and repair are in, only the bound holds.
    set started [expr {![llength [lmap net [$block getNets] { expr {[string match clknet_* [$net getName]] ? 1 : [continue]} }]]}]
    if {$started} {
        verdict utilization [expr {abs($utilization - $core_utilization) <= $start_utilization_tolerance}] \
            [format "%.2f%% of the core less the keep-out at the start (%.0f%% within %.1f point)" [expr {100 * $utilization}] \
                [expr {100 * $core_utilization}] [expr {100 * $start_utilization_tolerance}]]
    } else {
        verdict utilization [expr {$utilization >= $core_utilization - $start_utilization_tolerance && $utilization <= $placed_utilization_limit}] \
            [format "%.2f%% of the core less the keep-out once placed (start %.0f%%, at most %.0f%%)" [expr {100 * $utilization}] \
                [expr {100 * $core_utilization}] [expr {100 * $placed_utilization_limit}]]
    }
} else {
    verdict utilization [expr {$core_utilization == 0.50 && $utilization >= 0.49 && $utilization <= 0.60}] \
        [format "%.1f%% of the core less the keep-out (start %.0f%%, at most 60%% once placed)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
# The die is 1.4:1 within the rounding of its height to a row and its width to a site.
set site [[lindex [$block getRows] 0] getSite]
set rounding [expr {([um [$site getWidth]] + $core_aspect * [um [$site getHeight]]) / $die_height}]
set aspect [expr {$die_width / $die_height}]
verdict outline [expr {$core_aspect == 1.4 && abs($aspect - $core_aspect) <= $rounding}] \
    [format "die %.3f x %.3f um, %.4f:1 (1.4 within %.4f)" $die_width $die_height $aspect $rounding]
if {[info exists die_area_goal]} {
    verdict die_area [expr {$die_width * $die_height <= $die_area_goal}] \
        [format "die %.1f um2 (at most %.0f um2)" [expr {$die_width * $die_height}] $die_area_goal]
}

# A grade in the kept outline has the abstract's die, and each signal pin on its layer and
# rectangle, in the same order.
if {[info exists kept_abstract]} {
    set abstract [read_abstract $kept_abstract]
    lassign [dict get $abstract size] kept_width kept_height
    set moved {}
    foreach {name pin} [dict get $abstract pins] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend moved "$name missing"
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set rect [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { format %.3f [um $value] }]
        set kept [lmap value [dict get $pin rect] { format %.3f $value }]
        set layer [[$box getTechLayer] getName]
        if {$rect ne $kept || $layer ne [dict get $pin layer]} { lappend moved "$name $layer {$rect}" }
    }
    set signals [llength [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : 1} }]]
    verdict kept_outline [expr {abs($die_width - $kept_width) < 0.0005 && abs($die_height - $kept_height) < 0.0005 \
        && ![llength $moved] && $signals == [dict size [dict get $abstract pins]]}] \
        [format "die %.3f x %.3f um against %s x %s; %d of %d pins off the abstract's place %s" $die_width $die_height \
            $kept_width $kept_height [llength $moved] [dict size [dict get $abstract pins]] [lrange $moved 0 4]]
}

# Routed wires are walked point by point, and each segment or via below M5 is tested
# against the keep-out.
proc wire_below_m5_in_keepout {wire} {
    lassign $::keepout x0 y0 x1 y1
    set found {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION || $op == $::odb::dbWireDecoder_SHORT} {
            set previous {}
            continue
        }
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set layer [$decoder getLayer]
            lassign [$decoder getPoint] x y
            if {$previous ne {} && [$layer getRoutingLevel] < 5} {
                lassign $previous px py
                if {min($x, $px) < $x1 && $x0 < max($x, $px) && min($y, $py) < $y1 && $y0 < max($y, $py)} {
                    lappend found [$layer getName]
                } elseif {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    lappend found [$layer getName]
                }
            }
            set previous [list $x $y]
        } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
            if {$previous ne {}} {
                lassign $previous x y
                set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [$via getBottomLayer]
                if {[$bottom getRoutingLevel] < 5 && $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                    lappend found "via from [$bottom getName]"
                }
            }
        }
    }
    return [lsort -unique $found]
}

# keep-out
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout]} { lappend intruders [$inst getName] }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} { lappend intruders "row [$row getName]" }
}
set low_wiring {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set level [[$via getBottomLayer] getRoutingLevel]
            } else {
                set level [[$box getTechLayer] getRoutingLevel]
            }
            if {$level < 5 && [overlaps $box $keepout]} { lappend low_wiring "[$net getName] on level $level" }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach layer [wire_below_m5_in_keepout $wire] { lappend low_wiring "[$net getName] on $layer" }
    }
}
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keepout 0] && [$box yMax] >= [lindex $keepout 3] && [$box xMax] >= [lindex $keepout 2]} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set hard [llength [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : 1} }]]
verdict keepout [expr {![llength $intruders] && ![llength $low_wiring] && [lsort $blocked] eq {M1 M2 M3 M4} && $hard}] \
    "[llength $intruders] cells or rows and [llength $low_wiring] wires below M5 inside; obstructions on [lsort $blocked] [lrange [concat $intruders $low_wiring] 0 4]"

# pin sides
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [um [$box xCenter]]
    set y [um [$box yCenter]]
    if {[$box xMin] <= [$::die xMin]} { set side west } elseif {[$box xMax] >= [$::die xMax]} { set side east } \
    elseif {[$box yMax] >= [$::die yMax]} { set side north } elseif {[$box yMin] <= [$::die yMin]} { set side south } else { set side inside }
    list $side $x $y
}
proc find_sram {pattern} {
    foreach inst $::macros { if {[string match $pattern [$inst getName]]} { return $inst } }
    error "no SRAM matches $pattern"
}
set delay_line_0 [[find_sram *u_delay_line*u_sram0*] getBBox]
set delay_line_1 [[find_sram *u_delay_line*u_sram1*] getBBox]
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] side x y
    switch -glob -- $name {
        tf_* { set ok [expr {$side eq "west" && $y >= [um [$delay_line_1 yMax]] && $y <= [um [$delay_line_0 yMin]]}] }
        dac_data* - core_rst_n { set ok [expr {$side eq "east" && $y > $keepout_size}] }
        core_clk { set ok [expr {$side eq "east" && abs($y - $die_height / 2) <= 0.1 * $die_height}] }
        reg_* { set ok [expr {$side eq "north" && $x >= $die_width / 2}] }
        scan_* { set ok [expr {$side eq "south" && $x >= [lindex $scan_pin_span 0] && $x <= [lindex $scan_pin_span 1]}] }
        default { set ok 0 }
    }
    if {!$ok} { lappend misplaced [format "%s (%s %.1f %.1f)" $name $side $x $y] }
}
verdict pins [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge [lrange $misplaced 0 5]"

# An outline of its own keeps the released pins on their edges in the released order.
if {[info exists pin_order_abstract]} {
    set released [read_abstract $pin_order_abstract]
    lassign [dict get $released size] released_width released_height
    set wanted {}
    dict for {name pin} [dict get $released pins] {
        lassign [dict get $pin rect] x0 y0 x1 y1
        if {$x0 <= 0} {
            dict lappend wanted west [list [expr {($y0 + $y1) / 2}] $name]
        } elseif {$x1 >= $released_width} {
            dict lappend wanted east [list [expr {($y0 + $y1) / 2}] $name]
        } elseif {$y1 >= $released_height} {
            dict lappend wanted north [list [expr {($x0 + $x1) / 2}] $name]
        } else {
            dict lappend wanted south [list [expr {($x0 + $x1) / 2}] $name]
        }
    }
    set found {}
    set signals 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        incr signals
        lassign [pin_place [$bterm getName]] side x y
        dict lappend found $side [list [expr {$side in {west east} ? $y : $x}] [$bterm getName]]
    }
    set order_faults {}
    dict for {edge pins} $wanted {
        set released_order [lmap entry [lsort -real -index 0 $pins] { lindex $entry 1 }]
        set order [expr {[dict exists $found $edge] ? [lmap entry [lsort -real -index 0 [dict get $found $edge]] { lindex $entry 1 }] : {}}]
        if {$order eq $released_order} continue
        set wrong [lmap name $released_order { expr {$name in $order ? [continue] : $name} }]
        set extra [lmap name $order { expr {$name in $released_order ? [continue] : $name} }]
        if {[llength $wrong] || [llength $extra]} {
            lappend order_faults "$edge edge: [llength $wrong] released pins elsewhere [lrange $wrong 0 2], [llength $extra] others [lrange $extra 0 2]"
        }
        set shared_order [lmap name $order { expr {$name in $released_order ? $name : [continue]} }]
        set shared_released [lmap name $released_order { expr {$name in $order ? $name : [continue]} }]
        if {$shared_order ne $shared_released} {
            for {set index 0} {[lindex $shared_order $index] eq [lindex $shared_released $index]} {incr index} {}
            lappend order_faults "$edge edge: order differs from place $index ([lindex $shared_order $index] where [lindex $shared_released $index] was)"
        }
    }
    verdict pin_order [expr {![llength $order_faults] && $signals == [dict size [dict get $released pins]]}] \
        "$signals signal pins against [dict size [dict get $released pins]] in $pin_order_abstract; [llength $order_faults] edges off the released order [join $order_faults {; }]"
}

# SRAMs and their halos stay clear of the keep-out.
set crowding {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] - $halo < $x1 && $x0 < [$box xMax] + $halo && [$box yMin] - $halo < $y1 && $y0 < [$box yMax] + $halo} {
        lappend crowding [$inst getName]
    }
}
verdict macro_keepout [expr {![llength $crowding]}] "[llength $crowding] SRAMs within $macro_halo um of the keep-out $crowding"

# SRAM orientation and pin channels
set turned {}
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} { lappend turned "[$inst getName] [$inst getOrient]" }
}
verdict orientation [expr {![llength $turned] && [llength $macros] == 5}] "[llength $macros] SRAMs, turned: $turned"

proc pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { dict incr sides west } elseif {[$pin xMax] == [$box xMax]} { dict incr sides east } else { dict incr sides other }
    }
    if {[dict size $sides] != 1} { return mixed }
    return [lindex [dict keys $sides] 0]
}
set channel_faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set side [pin_side $inst]
    set reach [expr {round($channel_width * $dbu)}]
    if {$side eq "east"} {
        set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    } elseif {$side eq "west"} {
        set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend channel_faults "[$inst getName] has pins on several edges"
        continue
    }
    if {[lindex $channel 0] < [$core xMin] || [lindex $channel 2] > [$core xMax]} {
        lappend channel_faults "[$inst getName] faces the core edge"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[overlaps $near $channel]} { lappend channel_faults "[$other getName] stands in the channel of [$inst getName]" }
        set facing [expr {[$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]}]
        if {$facing && $side eq "east" && [$near xMin] >= [$box xMax] && [pin_side $other] eq "west"} {
            lappend channel_faults "[$inst getName] and [$other getName] face each other's pins"
        }
        if {$facing && $side eq "west" && [$near xMax] <= [$box xMin] && [pin_side $other] eq "east"} {
            lappend channel_faults "[$inst getName] and [$other getName] face each other's pins"
        }
    }
}
verdict sram_channels [expr {![llength $channel_faults]}] "[join [lsort -unique $channel_faults] {; }]"

# scan chains
# Each chain runs from scan_in[i] through scan flops, buffers and lockup latches to scan_out[i].
# Spare flops and clock gates stay off the chains and scan_en, their SE tied low on the
# cluster's tie net, until a metal-only change uses them.
set spare_flops spare12_*_sdfh_*
set spare_gates spare12_*_icg

# A spare counts as one only while its data, scan and enable pins are on its cluster's low
# tie net, so that a spare taken into use by a later change is held to the rules again.
proc counted_spare {inst} {
    set name [$inst getName]
    if {![string match $::spare_flops $name] && ![string match $::spare_gates $name]} { return 0 }
    regexp {^(spare12_[cd][0-9]+)_} $name -> cluster
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "${cluster}_low"} { return 0 }
    }
    return 1
}
proc chain_successor {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
            }
        }
    }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 } }
set lengths {}
set chain_faults {}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    if {$bterm eq "NULL"} { lappend chain_faults "no port scan_in\[$bit\]"; continue }
    set net [$bterm getNet]
    set length 0
    set clock ""
    set crossed 0
    while 1 {
        set next [chain_successor $net]
        if {[llength $next] != 1} { lappend chain_faults "chain $bit breaks after $length flops ([llength $next] successors)"; break }
        lassign [lindex $next 0] kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$bit\]"} { lappend chain_faults "chain $bit ends at $object" }
            break
        }
        if {$kind eq "latch"} {
            set crossed 1
            set net [[$object findITerm Q] getNet]
            continue
        }
        if {[dict get $scan_flops $object]} { lappend chain_faults "[$object getName] is on two chains"; break }
        dict set scan_flops $object 1
        set domain [clock_source $object]
        if {$clock ne "" && $domain ne $clock && !$crossed} { lappend chain_faults "chain $bit changes clock without a lockup latch" }
        set clock $domain
        set crossed 0
        incr length
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { lappend chain_faults "chain $bit ends at an open output"; break }
    }
    lappend lengths $length
}
set unchained 0
set spares_off 0
dict for {inst chained} $scan_flops {
    if {$chained} continue
    if {[counted_spare $inst]} { incr spares_off } else { incr unchained }
}
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
verdict chains [expr {![llength $chain_faults] && !$unchained && $shortest > 0 && $longest <= $shortest * (1 + $scan_balance)}] \
    "[llength $lengths] chains of $shortest to $longest flops, $unchained scan flops off the chains [lrange $chain_faults 0 4]; $spares_off spare flops off the chains by pattern $spare_flops (spare flops stay off the chains until a metal-only change uses them)"

# scan enable tree
# scan_en reaches every scan flop and clock gate through a buffer tree whose root, at
# most four cells, stands within 20 um of its pin on the south edge.
set port [$block findBTerm scan_en]
lassign [$port getFirstPinLocation] found pin_x pin_y
set nets [list [$port getNet]]
set roots [lmap iterm [[$port getNet] getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }]
set far_roots 0
foreach inst $roots {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > 20 * $dbu} { incr far_roots }
}
set enables 0
set enabled {}
set repeaters 0
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            incr repeaters
            foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr enables
            dict set enabled [$inst getName] 1
        }
    }
}
set wanted 0
set spare_enables 0
set unreached {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[dict exists $enabled $name]} {
        incr wanted
    } elseif {[counted_spare $inst]} {
        incr spare_enables
    } else {
        incr wanted
        lappend unreached $name
    }
}
verdict scan_enable [expr {$found && $enables == $wanted && ![llength $unreached] && [llength $roots] <= 4 && !$far_roots}] \
    "$enables of $wanted scan enables through $repeaters repeaters; the pin drives [llength $roots] cells, $far_roots of them over 20 um away; $spare_enables spare flops and clock gates off scan_en by pattern $spare_flops $spare_gates (their SE is tied low on the cluster's tie net until a change uses them); other cells off scan_en: [llength $unreached] [lrange $unreached 0 4]"

# routing layers
regexp {^(M\d+)-(M\d+)$} $signal_layers -> signal_low signal_high
regexp {^(M\d+)-(M\d+)$} $clock_layers -> clock_low clock_high
set level_of [lmap name [list $signal_low $signal_high $clock_low $clock_high $top_routing_layer] { [$tech findLayer $name] getRoutingLevel }]
set high_wiring 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} { incr high_wiring }
        }
    }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] } }
}
verdict layers [expr {[tcl::mathfunc::max {*}$level_of] <= 7 && [tcl::mathfunc::min {*}$level_of] >= 1 && !$high_wiring && [lsort -unique $supply_layers] eq {M7}}] \
    "signal $signal_layers, clock $clock_layers, top $top_routing_layer, supply pins on [lsort -unique $supply_layers], $high_wiring shapes above M7"

# threshold voltage mix
verdict slvt [expr {$cells && $slvt <= 0.35 * $cells}] [format "%d of %d cells SLVT (%.1f%%, at most 35%%)" $slvt $cells [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

puts "check_floorplan: $failures rules failed"
if {$failures} { exit 1 }
