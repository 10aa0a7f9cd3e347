# Metal-only change: a netlist patch applied to spares of a routed database, before routing

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco_frozen.tcl]
source [file join [file dirname [info script]] metal_eco.tcl]

set stage $::env(METAL_STAGE)
read_kit
read_db $build_dir/$::env(METAL_START).odb
set block [ord::get_db_block]
set wires_before [wire_signatures]
freeze_layout

# the patch
source $::env(METAL_PATCH)
puts "metal patch: [llength $used_spares] spares used, [llength $touched_nets] nets touched"
write_used_spares $reports_dir/${stage}_used.txt

# No cell may change.
release_layout
lassign [report_changes $reports_dir/${stage}_logic_changes.txt $wires_before] added removed resized moved
if {$added || $removed || $resized || $moved} { error "metal patch: a cell was added, removed, resized or moved" }
set out [open $reports_dir/${stage}_touched.txt w]
foreach net $touched_nets { puts $out [$net getName] }
close $out

# The patched database before routing, for the proof against the RTL. Its touched nets
# keep their old wires until the routing step replaces them.
save_stage ${stage}_logic
write_def $build_dir/${stage}_logic.def
write_verilog $build_dir/${stage}_logic.v
