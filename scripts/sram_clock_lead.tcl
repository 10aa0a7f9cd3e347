# Lead of each SRAM's clock pin over the mean arrival of core_clk's registers, at FF on
# sign-off's extraction of the routed block

source flow/settings.tcl

foreach name {DEF SPEF SDC_FILE} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "sram_clock_lead: $name is not given or missing" }
}

# The SRAMs' inputs need 50 ps of hold, which the lead covers with the flops' clock-to-output.
set lead_low 26.0
set lead_high 39.0

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib $fast_libs { read_liberty $lib }
read_def $::env(DEF)
read_spef $::env(SPEF)

set ::clock_tree_built 1
with_output_to_variable sdc_log { read_sdc $::env(SDC_FILE) }
set misses [regexp -all -inline -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if {[llength $misses]} { error "sram_clock_lead: the constraints do not apply cleanly:\n[join $misses \n]" }
set_propagated_clock [all_clocks]
if {[info exists ::env(DAMAGE)]} { source $::env(DAMAGE) }

set mean [expr {[mean_clock_arrival core_clk] * 1.0}]
set faults 0
set srams 0
foreach inst [get_cells -hierarchical -filter "ref_name == $macro_master"] {
    incr srams
    set pin [get_pins [get_full_name $inst]/clk]
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
        puts "sram_clock_lead: [get_full_name $inst] has no clock arrival"
        incr faults
        continue
    }
    set lead [expr {$mean - $arrival}]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set through [expr {[llength $driver] ? [get_property [lindex $driver 0] lib_pin_name] : "none"}]
    set cell [expr {[llength $driver] ? [get_property [[lindex $driver 0] instance] ref_name] : "none"}]
    set verdict [expr {$lead >= $lead_low && $lead <= $lead_high ? "ok" : "out of range"}]
    if {$verdict ne "ok"} { incr faults }
    puts [format "sram_clock_lead: %-32s lead %5.1f ps at FF through %s (%s), %s" [get_full_name $inst] $lead $cell $through $verdict]
}
if {$srams != 5} {
    puts "sram_clock_lead FAIL: $srams SRAMs found, 5 expected"
    exit 1
}
if {$faults} {
    puts [format "sram_clock_lead FAIL: %d of %d SRAM clock pins outside %.0f to %.0f ps ahead of the mean (%.1f ps)" $faults $srams $lead_low $lead_high $mean]
    exit 1
}
puts [format "sram_clock_lead PASS: every SRAM clock pin %.0f to %.0f ps ahead of core_clk's mean arrival at FF (%.1f ps)" $lead_low $lead_high $mean]
