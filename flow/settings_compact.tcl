# Flow settings of the compact outline of release 3.0, read after flow/settings.tcl

# floorplan
# The die is sized from the cells at 70% and comes to about 170 x 122 um, which has room for
# two SRAMs in its height. The SRAMs stand in a north row of three and a south row of two,
# west to east in the order given, each mirrored so that its pins face east into a channel.
set core_utilization 0.70
set start_utilization_tolerance 0.005
set placed_utilization_limit 0.75
set die_area_goal 21000.0
set sram_rows {
    north {*u_delay_line*u_sram0* *u_delay_line*u_sram2* *u_coefficient*u_sram0*}
    south {*u_delay_line*u_sram1* *u_coefficient*u_sram1*}
}

# pins
# Every edge keeps the pins of release 1.3 in their order along it, at an even pitch. The
# 131 transform pins enter in the 20 um between the west SRAMs' halos, so they stand three
# M4 tracks apart (18.7 um).
set pin_order_abstract views/sfb.lef
set pin_pitch_tracks {west 3 east 4 north 4 south 4}
set scan_pin_span {36.0 55.0}
