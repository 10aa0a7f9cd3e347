# Flow settings of the low-power block of release 4.0, read after flow/settings.tcl

# floorplan
# The block keeps the outline, pins and pin order of release 1.3, so the die is not sized
# from the cells. Its start is bounded at 55% of the core less the keep-out.
set kept_abstract views/sfb.lef
set start_utilization_limit 0.55

# clock tree
# Leaf clusters aim at 45 ps on the tree's estimates, under the 60 ps limit, because routed
# extraction adds up to 10 ps and a slower edge costs the flops more than a smaller leaf
# buffer saves.
set cts_leaf_slew 45

# Each SRAM's clock gate takes the place of the BUFx12f beside its clock pin, sized up from
# the unit gate to drive the pin's 25 fF.
set sram_clock_gate_master ICGx4_ASAP7_75t_L

# repair
# Setup repair gives slack beyond its margin back for power: cells are downsized and
# buffers that timing no longer needs are removed.
set spend_slack 1

# The SRAM clock gate is slower than the buffer whose place it takes, so its tree net is
# sought among earlier ones too.
set sram_clock_window 90

# spares
# The clock gates take many leaves off the free-running tree, so a spare cluster whose leaf
# lies over 40 um away gets a clock buffer of its own beside it.
set spare_clock_buffer_beyond 40

# The SRAM clock gates load the tree nets that feed them, and the mean arrival moves once all
# five hang; sign-off's extraction then moves each lead by up to 4 ps more. Aimed at 35 within
# 5 ps, two pins ended at 40.9 and 39.4 ps, and at 31 within 4 ps one ended at 25.1 ps. Trials
# of the tree stage put every pin at 27.6 to 36.5 ps on its estimates at 31 within 3 ps.
set sram_clock_lead 31
set sram_clock_tolerance 3
