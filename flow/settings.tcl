# Flow settings for sfb, by stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram7_64x256
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set vt_flavors {LVT SLVT}

proc corner_libs {corner} {
    set folder $::platform_dir/lib/NLDM
    set files {}
    foreach vt $::vt_flavors {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib \
                          SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            lappend files $folder/asap7sc7p5t_$name
        }
    }
    lappend files $::macro_lib
    return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]

# synthesis
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set dont_use_cells {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* *xp33_*}

# floorplan
set site asap7sc7p5t
set core_utilization 0.50
set core_aspect 1.4
set core_margin 2.16
set keepout_size 22.0
set channel_width 20.0
set delay_line_sram2_x 52.0
set macro_gap 0.5
set macro_halo 2.0
set sram_grid_halo 1.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25.0
set bank_pattern {(?:^|\.)u_bank(\d+)\.}
set bank_region_area 256.0
set lane_sum_width 20.0

# Scan flops replace the plain ones one to one, so the die is sized for them.
set scan_swap_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# pins
# At four M4 tracks (0.192 um) the 58 east pins take 11 um of the edge above the keep-out.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_spacing_tracks 4
set scan_pin_span {36.0 90.0}
set register_pin_span 60.0

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.300}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.160 10.8 2.0}
set via_m6_m7_cut_pitch {0.34 0.08}

# placement
set place_density 0.62
set rc_clock_layer M5

# scan
set scan_chain_count 16
set scan_balance 0.02
set lockup_master DLLx1_ASAP7_75t_L
set scan_enable_root_master BUFx12f_ASAP7_75t_L

# clock tree
# The skew limit covers the tree's own skew and what routing adds, and keeps the port
# registers well inside 30 ps of the mean arrival.
set cts_max_skew 25
set clock_delay_master BUFx4_ASAP7_75t_L
set clock_follow_tolerance 10
set setup_margin 15
set hold_margin 0
set sram_clock_lead 35
set sram_clock_window 45
set sram_clock_tolerance 5
set sram_clock_buffer BUFx12f_ASAP7_75t_L

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7
set bottom_routing_layer M2
set routing_adjustment 0.25
set route_design_margin 10
set route_setup_margin 10
# Hold is repaired to the specified uncertainty alone, with margins only where measured.
# Global route: hold slack lost by the extracted route, 99th percentile over the
# endpoints within 30 ps, 3.3 to 4.6 ps in four runs. Detailed route: sign-off's
# extraction read the worst hold 1.4 ps lower than the flow's in the first full pass.
set route_hold_margin 4.5
set final_hold_margin 2
set filler_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform_dir/rcx_patterns.rules

# grade
# A faster grade of the block names its own settings file, read last, which sets only what
# differs.
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
