# Power at TT on the workload's activity, on a placed block before routing
#
# The activity is the sign-off command's own, simulated on the stage's netlist. Wires are
# estimated from the placement (and global routes where the stage has them), so the
# figure is an estimate to judge a change by before routing, not the sign-off figure.

source flow/settings.tcl

set def $::env(DEF)
set activity $::env(ACTIVITY)
set sdc $::env(SDC_FILE)
set stated_mw 5.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libs TT] { read_liberty $lib }
read_def $def
read_sdc $sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $rc_clock_layer
estimate_parasitics -placement

# activity
if {![file exists $activity]} { error "no activity file $activity" }
# The table gives toggles per second, which the activity commands take in ns.
set_cmd_units -time ns -capacitance pF -resistance kOhm
namespace eval ::so {}
source $activity
# Coverage counts the pins that the table names. The power engine takes the pins behind
# the SRAMs' read data and behind the input ports from their drivers, whose activity it
# derives itself, so about 5% of the pins carry its own figure.
set named 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin direction] eq "internal"} continue
    incr pins
    if {[info exists ::so::activity([string map {\\ {} / .} [get_full_name $pin]])]} { incr named }
}
set share [expr {double($named) / $pins}]
puts [format "estimate: the activity table names %d of %d pins (%.1f%%)" $named $pins [expr {100.0 * $share}]]
if {$share < 0.95} { error "the activity table names under 95% of the pins" }

# totals by group
report_power
set macros [llength [get_cells -hierarchical -filter "ref_name == $macro_master"]]
set totals [sta::design_power [sta::cmd_scene]]
set cells_mw [expr {[lindex $totals 3] * 1e3}]
puts [format "estimate: %.2f mW of cells and SRAM Liberty power, %d SRAMs at %.1f mW stated, %.2f mW in all" \
    $cells_mw $macros $stated_mw [expr {$cells_mw + $macros * $stated_mw}]]
