# Settling of scan_en at the scan flops before a capture edge, at SS in the shift mode

source flow/settings.tcl

foreach name {DEF SPEF SDC_FILE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "scan_enable: $name is not given or missing" }
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $slow_libs { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

# The routed block is timed with its tree, and port budgets count from the mean arrival.
set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
set misses [regexp -all -inline -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if {[llength $misses]} { error "scan_enable: the constraints do not apply cleanly:\n[join $misses \n]" }
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }
set_propagated_clock [all_clocks]

# Sign-off holds scan_en at 1 in this mode. Freed here, it is timed as the tester's change
# between the last shift and the capture, one tester period later.
unset_case_analysis [get_ports scan_en]
set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} { error "scan_enable: no timed path from scan_en" }

set worst ""
set latest 0.0
set ends 0
foreach path $paths {
    set pin [$path pin]
    if {![string match */SE [get_full_name $pin]] && ![string match */TE [get_full_name $pin]]} continue
    incr ends
    set route [$path path]
    set data [expr {([$route arrival] - [[$route start_path] arrival]) * 1e12}]
    if {$data > $latest} { set latest $data }
    if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
}
if {$worst eq ""} { error "scan_enable: no scan enable pin among the timed ends" }

set slack [expr {[$worst slack] * 1e12}]
set period [get_property [get_clocks core_clk] period]
puts [format "scan_enable: %d scan enable pins timed from scan_en, longest port to pin %.1f ps, worst slack %.1f ps at %s (tester period %.0f ps)" \
    $ends $latest $slack [get_full_name [$worst pin]] $period]
report_checks -path_delay max -to [$worst pin] -from [get_ports scan_en] -fields {fanout cap slew} -digits 1

if {$slack < 0} {
    puts "scan_enable FAIL: scan_en misses a capture one tester period after its change by [format %.1f [expr {-$slack}]] ps"
    exit 1
}
puts [format "scan_enable PASS: scan_en settles at every scan enable pin within %.1f ps of the port, %.1f ps ahead of the next edge" $latest $slack]
