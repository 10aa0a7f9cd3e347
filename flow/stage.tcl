# Common steps of every layout stage

source [file join [file dirname [info script]] settings.tcl]

# tool hooks
# Options that only the place and route tool in use takes come from a file that its make
# include names.
set hold_repair_options {}
set cts_options {}
if {[info exists ::env(LAYOUT_HOOKS)]} { source $::env(LAYOUT_HOOKS) }

set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    foreach lib $::slow_libs { read_liberty $lib }
}

# Every SDC command must match something. The timer warns of a query or an exception
# that matches nothing, so any warning while the SDC is read stops the stage.
proc read_constraints {sdc} {
    with_output_to_variable sdc_log { read_sdc $sdc }
    puts $sdc_log
    set misses [regexp -all -inline -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_log]
    if {[llength $misses]} {
        error "the constraints do not apply cleanly:\n[join $misses \n]"
    }
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::rc_clock_layer
}

proc open_stage {previous} {
    read_kit
    read_db $::build_dir/$previous.odb
    if {[llength [info procs after_open]]} { after_open }
    read_constraints $::env(SDC_FILE)
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# check_setup prints nothing when every endpoint is constrained and every clock is sound.
proc check_unconstrained {} {
    with_output_to_variable setup_log { check_setup -verbose }
    if {[string trim $setup_log] ne ""} {
        error "check_setup is not clean:\n$setup_log"
    }
    puts "check_setup: clean"
}

# Macros lie inside the core, apart, unturned and fixed.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set faults {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "[$inst getName] lies outside the core"
        }
        if {[$inst getOrient] ni {R0 MY}} { lappend faults "[$inst getName] is placed [$inst getOrient]" }
        if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { lappend faults "[$inst getName] is not fixed" }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] [$inst getName]] < 0} continue
            set near [$other getBBox]
            if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
                lappend faults "[$inst getName] overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "illegal macro placement:\n[join $faults \n]" }
    puts "check_macros: [llength $macros] macros legal"
}

# Every supply pin is on its net, and each net is one connected grid. Cells join the
# grid only once they are legal, so the grid is checked before placement and after it.
proc check_supply {{grid 1}} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply net" }
        }
    }
    if {[llength $faults]} { error "unconnected supply pins:\n[join [lrange $faults 0 20] \n]" }
    if {!$grid} return
    foreach net {VDD VSS} {
        with_output_to_variable grid_log { check_power_grid -net $net }
        puts $grid_log
        if {[regexp -line {^\[(WARNING|ERROR)} $grid_log]} { error "power grid check of $net failed" }
    }
}
