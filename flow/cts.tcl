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
# The SRAMs' clock pins stay on the core_clk tree, which reaches them within its skew.
clock_tree_synthesis -max_skew $cts_max_skew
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

# repair
repair_design_with_enable
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/cts_paths.txt
save_stage cts
