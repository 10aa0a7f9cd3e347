# Flow settings of the low-power block of release 4.0, read after flow/settings.tcl

# floorplan
# The block keeps the outline, pins and pin order of release 1.3, so the die is not sized
# from the cells. Its start is bounded at 55% of the core less the keep-out.
set kept_abstract views/sfb.lef
set start_utilization_limit 0.55
