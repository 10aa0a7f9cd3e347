# Picture of the placed block, from its DEF

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $::env(DEF)

# Cells, SRAMs, pins and the keep-out show; the supply grid is left out.
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7} {
    lappend hidden -display_option [list $option false]
}
# microns per pixel
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} { set resolution $::env(RESOLUTION) }
save_image -resolution $resolution {*}$hidden $::env(IMAGE)
