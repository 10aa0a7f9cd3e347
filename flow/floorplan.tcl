# Floorplan: die from the synthesized area, SRAMs, keep-out, taps and pins

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] abstract.tcl]

read_kit
read_verilog $::env(NETLIST)
link_design sfb
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

# area after the scan swap
set swap_area {}
foreach {plain scan} $scan_swap_masters {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match ${plain}_* [$master getName]]} {
                set twin [[ord::get_db] findMaster [string map [list $plain $scan] [$master getName]]]
                dict set swap_area [$master getName] [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
            }
        }
    }
}
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[dict exists $swap_area [$master getName]]} {
        set cell_area [expr {$cell_area + [dict get $swap_area [$master getName]]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# die size
# The 1.4:1 outline is the die's, which the top places and reads from the LEF, so the
# margins are solved for inside it: (1.4 h - 2 m)(h - 2 m) = core area. The die height
# is rounded up to whole rows and its width to whole sites, so the start stays at or just
# under 50%. Taps depend on the core, so the size is solved twice.
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set site_width [um [[$tap getSite] getWidth]]
set row_height [um [[$tap getSite] getHeight]]
set tap_area_total 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set free_area [expr {($cell_area + $tap_area_total + $macro_area) / $core_utilization}]
    set core_area [expr {$free_area + $keepout_size * $keepout_size}]
    set b [expr {2 * $core_margin * (1 + $core_aspect)}]
    set c [expr {4 * $core_margin * $core_margin - $core_area}]
    set die_height [expr {($b + sqrt($b * $b - 4 * $core_aspect * $c)) / (2 * $core_aspect)}]
    set core_width [expr {$core_aspect * $die_height - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set rows [expr {$core_height / $row_height}]
    set tap_area_total [expr {$rows * ($core_width / $tap_distance + 2) * $tap_area}]
}
set core_height [expr {ceil($core_height / $row_height - 1e-9) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {ceil(($core_aspect * $die_height - 2 * $core_margin) / $site_width - 1e-9) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]

# A grade in a kept outline takes the die and the pins of the released abstract instead.
if {[info exists kept_abstract]} {
    set abstract [read_abstract $kept_abstract]
    lassign [dict get $abstract size] die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
}
puts [format "floorplan: cells %.1f um2 (scan), taps %.1f um2, SRAMs %.1f um2" $cell_area $tap_area_total $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.1f um2, %.4f:1), start %.2f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
    [expr {100 * ($cell_area + $tap_area_total + $macro_area) / ($core_width * $core_height - $keepout_size * $keepout_size)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAMs
# DL0 and DL1 stand at the west edge, mirrored so that their pins face east into the line
# registers' channels. CF1 ends its channel just short of the keep-out and CF0 ends its own
# at CF1. DL2 stands clear of the west channels and above the coefficient row, at x = 52 um
# or further east. Positions are snapped to the pin tracks, so DL0 starts a little below the
# top of the core.
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
proc find_macro {pattern} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $::macro_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "expected one $::macro_master matching $pattern, found [llength $found]" }
    return [lindex $found 0]
}
set sram_master [[lindex $macros 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
if {[info exists sram_rows]} {
    # Each row runs west to east, an SRAM with its channel after it. The south row must end
    # with its channel clear of the keep-out and its halo.
    if {[llength $macros] != [llength [concat {*}[dict values $sram_rows]]]} {
        error "expected [llength [concat {*}[dict values $sram_rows]]] SRAMs, found [llength $macros]"
    }
    dict for {row patterns} $sram_rows {
        set x $core_left
        set y [expr {$row eq "north" ? $core_top - $sram_height - 0.1 : $core_bottom}]
        foreach pattern $patterns {
            set inst [find_macro $pattern]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
            $inst setPlacementStatus FIRM
            set x [expr {$x + $sram_width + $channel_width + $macro_gap}]
        }
        set row_end [expr {$x - $macro_gap}]
        if {$row eq "south" && $row_end > $die_width - $keepout_size - $macro_halo} {
            error [format "the south row of SRAMs ends at %.2f um, inside the keep-out's halo" $row_end]
        }
        if {$row_end > $die_width - $core_margin} {
            error [format "the %s row of SRAMs ends at %.2f um, outside the core" $row $row_end]
        }
        dict set row_ends $row $row_end
        puts [format "floorplan: %s row of SRAMs ends with its channel at %.2f um" $row $row_end]
    }
} else {
    set west_channel_end [expr {$core_left + $sram_width + $channel_width + $macro_gap}]
    set coefficient_1_x [expr {$die_width - $keepout_size - $macro_halo - $channel_width - $sram_width}]
    set coefficient_0_x [expr {$coefficient_1_x - $macro_gap - $channel_width - $sram_width}]
    if {$coefficient_0_x < $west_channel_end} {
        error [format "the core is too narrow for the coefficient SRAMs: CF0 would stand at %.2f um, inside DL1's channel" $coefficient_0_x]
    }
    set delay_line_2_x [expr {max($delay_line_sram2_x, $west_channel_end)}]
    set delay_line_2_y [expr {max(($core_bottom + $core_top - $sram_height) / 2, $core_bottom + $sram_height + 2 * $macro_halo)}]
    set sram_places [list \
        *u_delay_line*u_sram0* [list $core_left [expr {$core_top - $sram_height - 0.1}]] \
        *u_delay_line*u_sram1* [list $core_left $core_bottom] \
        *u_delay_line*u_sram2* [list $delay_line_2_x $delay_line_2_y] \
        *u_coefficient*u_sram0* [list $coefficient_0_x $core_bottom] \
        *u_coefficient*u_sram1* [list $coefficient_1_x $core_bottom]]
    if {[llength $macros] != [llength $sram_places] / 2} { error "expected [expr {[llength $sram_places] / 2}] SRAMs, found [llength $macros]" }
    foreach {pattern location} $sram_places {
        set inst [find_macro $pattern]
        place_macro -macro_name [$inst getName] -location $location -orientation MY
        $inst setPlacementStatus FIRM
    }
}

# keep-out
# The south-east corner is left to the top level. A hard blockage keeps cells out, rows are
# cut so that no rail enters it, and obstructions keep the block's wiring off M1 to M4.
set keepout [list [dbu [expr {$die_width - $keepout_size}]] 0 [dbu $die_width] [dbu $keepout_size]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout 3] || [$box xMax] <= [lindex $keepout 0]} continue
    set site [$row getSite]
    set sites [expr {([lindex $keepout 0] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
}

# window banks
# The MAC array fills the core east of DL2's channel and above the coefficient row, less a
# strip at the east edge for the lane sums and the DAC registers, with one column per tap.
# Bank t and its data operand registers are held in a region in the middle of column t, so
# that each operand register stays beside the bank that feeds it.
foreach inst [$block getInsts] {
    if {[regexp $bank_pattern [string map {\\ {}} [$inst getName]] -> tap]} { dict lappend banks $tap $inst }
}
if {![info exists banks]} { error "no window bank cells match $bank_pattern" }
set taps [dict size $banks]
set array_right [expr {$die_width - $core_margin - $lane_sum_width}]
if {[info exists sram_rows]} {
    # In two rows the array lies east of the south row's last channel, and its columns hang
    # from the north row's halo through the band into the south-east.
    set array_left [expr {[dict get $row_ends south] + $macro_gap}]
    set column [expr {($array_right - $array_left) / $taps}]
    set region_width [expr {min($column - $macro_gap, sqrt($bank_region_area))}]
    set region_height [expr {$bank_region_area / $region_width}]
    set region_top [expr {$core_top - $sram_height - 0.1 - $macro_halo}]
    set region_y [expr {max($region_top - $region_height / 2, $core_bottom + $region_height / 2)}]
} else {
    set delay_line_2 [[find_macro *u_delay_line*u_sram2*] getBBox]
    set array_left [expr {[um [$delay_line_2 xMax]] + $channel_width}]
    set array_bottom [expr {$core_bottom + $sram_height + $macro_halo}]
    set column [expr {($array_right - $array_left) / $taps}]
    set region_width [expr {min($column - $macro_gap, sqrt($bank_region_area))}]
    set region_height [expr {$bank_region_area / $region_width}]
    set region_y [expr {($array_bottom + $core_top) / 2}]
}
foreach tap [lsort -integer [dict keys $banks]] {
    set region_x [expr {$array_left + ($tap + 0.5) * $column}]
    set region [odb::dbRegion_create $block bank_$tap]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu [expr {$region_x - $region_width / 2}]] [dbu [expr {$region_y - $region_height / 2}]] \
        [dbu [expr {$region_x + $region_width / 2}]] [dbu [expr {$region_y + $region_height / 2}]]
    foreach inst [dict get $banks $tap] { $region addInst $inst }
    puts [format "floorplan: bank %d held in %.1f x %.1f um at (%.1f, %.1f)" $tap $region_width $region_height $region_x $region_y]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# The transform port enters between DL0 and DL1, the DAC port and the core clock leave
# mid-east above the keep-out, the register port sits in the north-east and scan in the south.
set west_low [expr {$core_bottom + $sram_height + $macro_halo}]
set west_high [expr {$core_top - $sram_height - $macro_halo}]
set east_low [expr {$keepout_size + $macro_halo}]
set north_low [expr {$die_width - $register_pin_span}]
set_io_pin_constraint -pin_names [get_ports {tf_*}] -region left:$west_low-$west_high
set_io_pin_constraint -pin_names [get_ports {dac_data* core_rst_n}] -region right:$east_low-[expr {$die_height - $core_margin}]
set_io_pin_constraint -pin_names [get_ports {reg_*}] -region top:$north_low-[expr {$die_width - $core_margin}]
# Scan pins keep to the part of their span that no SRAM covers, so that the scan_en root
# buffer can stand on a row right beside its pin.
set scan_low [expr {max([lindex $scan_pin_span 0], [um [[[find_macro *u_delay_line*u_sram1*] getBBox] xMax]] + $macro_halo)}]
set scan_high [expr {min([lindex $scan_pin_span 1], [um [[[find_macro *u_coefficient*u_sram0*] getBBox] xMin]] - $macro_halo)}]
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:$scan_low-$scan_high
set_io_pin_constraint -pin_names [get_ports core_clk] -region right:[expr {$die_height / 2 - 1}]-[expr {$die_height / 2 + 1}]
if {[info exists pin_order_abstract]} {
    # Each edge keeps the released pins in their order along it, on its own pin layer at an
    # even pitch: the west pins centred on the band between the west SRAMs, the east pins on
    # the middle of the edge, the north pins against the north-east corner as released, and
    # the scan pins centred on their span.
    set released [read_abstract $pin_order_abstract]
    lassign [dict get $released size] released_width released_height
    dict for {name pin} [dict get $released pins] {
        lassign [dict get $pin rect] x0 y0 x1 y1
        if {$x0 <= 0} {
            dict lappend edge_pins west [list [expr {($y0 + $y1) / 2}] $name $pin]
        } elseif {$x1 >= $released_width} {
            dict lappend edge_pins east [list [expr {($y0 + $y1) / 2}] $name $pin]
        } elseif {$y1 >= $released_height} {
            dict lappend edge_pins north [list [expr {($x0 + $x1) / 2}] $name $pin]
        } else {
            dict lappend edge_pins south [list [expr {($x0 + $x1) / 2}] $name $pin]
        }
    }
    set north_margin [expr {$released_width - [lindex [lsort -real -index 0 [dict get $edge_pins north]] end 0]}]
    set edge_centres [dict create \
        west [expr {($west_low + $west_high) / 2}] \
        east [expr {$die_height / 2}] \
        south [expr {([lindex $scan_pin_span 0] + [lindex $scan_pin_span 1]) / 2}]]
    dict for {edge pins} $edge_pins {
        set pins [lsort -real -index 0 $pins]
        set layer [dict get [lindex $pins 0 2] layer]
        set grid [[[ord::get_db_tech] findLayer $layer] getPitch]
        set pitch [expr {[dict get $pin_pitch_tracks $edge] * $grid}]
        set span [expr {([llength $pins] - 1) * $pitch}]
        if {$edge eq "north"} {
            set first [expr {[dbu [expr {$die_width - $north_margin}]] - $span}]
        } else {
            set first [expr {[dbu [dict get $edge_centres $edge]] - $span / 2}]
        }
        set track [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set origin [expr {$edge in {west east} ? [lindex [$track getGridPatternY 0] 0] : [lindex [$track getGridPatternX 0] 0]}]
        set first [expr {$origin + int(ceil(double($first - $origin) / $grid)) * $grid}]
        set index 0
        foreach entry $pins {
            lassign $entry position name pin
            lassign [dict get $pin rect] x0 y0 x1 y1
            set along [um [expr {$first + $index * $pitch}]]
            switch $edge {
                west { set location [list [expr {($x1 - $x0) / 2}] $along] }
                east { set location [list [expr {$die_width - ($x1 - $x0) / 2}] $along] }
                north { set location [list $along [expr {$die_height - ($y1 - $y0) / 2}]] }
                south { set location [list $along [expr {($y1 - $y0) / 2}]] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
            incr index
        }
        puts [format "floorplan: %d %s pins from %.3f to %.3f um, %.3f um apart" [llength $pins] $edge \
            [um $first] [um [expr {$first + $span}]] [um $pitch]]
    }
} elseif {[info exists kept_abstract]} {
    foreach {name pin} [dict get $abstract pins] {
        lassign [dict get $pin rect] x0 y0 x1 y1
        place_pin -pin_name $name -layer [dict get $pin layer] -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    puts "floorplan: [expr {[dict size [dict get $abstract pins]]}] pins placed as in $kept_abstract"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing_tracks -min_distance_in_tracks
}

set_routing_layers -signal $signal_layers -clock $clock_layers

check_macros
save_stage floorplan
report_design_area
