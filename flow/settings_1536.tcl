# Flow settings of the 1.536 GHz grade, read after flow/settings.tcl

# floorplan
# The grade keeps the outline, pins and pin order of release 1.3, so the die is not sized
# from the cells. Its start is bounded at 55% of the core less the keep-out.
set kept_abstract views/sfb.lef
set start_utilization_limit 0.55
