# Both corners and both modes for the stages from the clock tree on

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] hold_classes.tcl]

set mode_sdc [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]

proc read_kit_corners {} {
    define_corners slow fast
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    read_lef $::macro_lef
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
}

# The functional mode keeps the first two scenes, so that commands without a scene
# time it at the slow corner. Each read follows the tree once it is built.
proc read_modes {} {
    set_mode func
    read_constraints [dict get $::mode_sdc func]
    set_mode shift
    if {[lsearch [lmap scene [sta::scenes] { $scene name }] shift_slow] < 0} {
        define_scene shift_slow -mode shift -liberty $::slow_libs
        define_scene shift_fast -mode shift -liberty $::fast_libs
    }
    read_constraints [dict get $::mode_sdc shift]
    set_mode func
}

# Once the tree is built, port delays count from a reference pin, and check_setup then
# lists the unused reg_wdata inputs as unconstrained endpoints. The constraints are
# therefore checked under ideal clocks, and read again with the tree when it stands.
proc open_stage_corners {previous {tree 1}} {
    read_kit_corners
    read_db $::build_dir/$previous.odb
    if {[llength [info procs after_open]]} { after_open }
    set ::clock_tree_built 0
    read_modes
    check_unconstrained
    if {$tree} {
        set ::clock_tree_built 1
        read_modes
    }
}

# The scan enable is held by case analysis in both modes, and repair passes over held
# nets, so its buffer tree is repaired with the case analysis lifted for a moment.
proc repair_design_with_enable {{margin 0}} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    set_mode func
    repair_design -slew_margin $margin -cap_margin $margin
    read_modes
}

# The router's own checker reruns on the finished wiring and must find nothing.
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
    if {![file exists $report] || [file size $report] > 0} {
        error "router violations remain, see $report"
    }
    puts "check_routing: no router violations"
}
