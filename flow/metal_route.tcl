# Metal-only route: the listed nets are routed, and every other net is held as it lies

source [file join [file dirname [info script]] stage.tcl]

foreach name {PATCHED_DEF TOUCHED_NETS ROUTED_DEF} {
    if {![info exists ::env($name)]} { error "metal route: $name is not set" }
}
set routed_def $::env(ROUTED_DEF)
set report_stem $reports_dir/[file rootname [file tail $routed_def]]

# The router reroutes and moves nets that it was not asked to touch, whatever their wire
# type or dont_touch. The session therefore starts from the DEF, and each held net is
# made special with its shapes as special wires, which the router takes as fixed.
read_kit
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]

# listed nets
set listed {}
set handle [open $::env(TOUCHED_NETS)]
foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name eq "" || [string index $name 0] eq "#"} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal route: no net $name in $::env(PATCHED_DEF)" }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { error "metal route: $name is a supply or special net" }
    dict set listed $name 1
}
close $handle
if {![dict size $listed]} { error "metal route: $::env(TOUCHED_NETS) lists no net" }

# held nets
set tech_vias {}
foreach via [[ord::get_db_tech] getVias] { dict set tech_vias $via [$via getBBox] }
set block_vias {}
foreach via [$block getVias] { dict set block_vias $via [$via getBBox] }
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
set open_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {[dict exists $listed $name]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL"} {
        # A held net without wiring would be left open by this stage.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend open_nets $name }
        $net setSpecial
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL"} {
                set box [dict get $tech_vias $via]
            } else {
                set via [$shape getVia]
                set box [dict get $block_vias $via]
            }
            # The shape is the via's outline, so its origin is found from the via's own box.
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr held_shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
if {[llength $open_nets]} {
    error "metal route: [llength $open_nets] unlisted nets have no wiring: [join [lrange $open_nets 0 19] {, }]"
}
puts "metal route: [dict size $listed] nets to route, $held nets held with $held_shapes shapes"

# route
# ROUTE_TOP_LAYER can keep the new wiring under the block's top layer, so that fewer masks
# change. The scratch design has no guides, so a lower top layer is taken as it stands.
set top_layer $top_routing_layer
if {[info exists ::env(ROUTE_TOP_LAYER)]} { set top_layer $::env(ROUTE_TOP_LAYER) }
if {$top_layer eq $top_routing_layer} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
} else {
    set_routing_layers -signal $bottom_routing_layer-$top_layer
}
set_global_routing_layer_adjustment $bottom_routing_layer-$top_layer $routing_adjustment
global_route -congestion_report_file ${report_stem}_congestion.rpt -verbose
detailed_route -output_drc ${report_stem}_drc.rpt \
    -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_layer -verbose 1
if {![file exists ${report_stem}_drc.rpt] || [file size ${report_stem}_drc.rpt] > 0} {
    error "metal route: router violations remain, see ${report_stem}_drc.rpt"
}

# Every listed net with two or more pins must now have wiring.
set unrouted {}
dict for {name flag} $listed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
}
if {[llength $unrouted]} { error "metal route: not routed: [join $unrouted {, }]" }
write_def $routed_def
