# The first scan enable pin in the netlist is tied low, as if its branch of the enable tree were cut.
0,/\.SE([^)]*)/s//.SE(1'b0)/
