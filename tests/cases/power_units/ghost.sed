# expect: ghost_cell is in the power table but not in the netlist
$a\
ghost_cell	BUFx2_ASAP7_75t_L	1e-06	0	0	1e-06
