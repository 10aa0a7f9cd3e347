# Netlist patch of release 1.1: OUTPUT.OFFSET_BINARY on the 1.0 layout
#
# Written by hand against the 1.0 netlist and proved equal to the 1.1 RTL by the
# equivalence check of the patched netlist (make eqcheck-eco). Every register is a scan
# flop with QN only, resets are synchronous logic on D, and the names below ending in
# _n carry the inverted value. New gates and nets get the ECO prefix from the stage.

# register side, reg_clk
set port_anchor {u_register_port.refused_q$_DFFE_PP_}
set reset_register [pin_signal {u_register_reset_sync.stage_q[1]$_DFF_P_} QN $port_anchor]
set request [port_signal reg_req $port_anchor]
set write [port_signal reg_write $port_anchor]
set write_data [port_signal {reg_wdata[0]} $port_anchor]
foreach bit {0 1 2 3 4 5 6 7 8 9 10 11} {
    set address($bit) [port_signal "reg_addr\[$bit\]" $port_anchor]
}
set acknowledge_n [pin_signal {u_register_port.acknowledge_q$_DFF_P_} QN]
set request_n [pin_signal {u_register_port.request_q$_DFFE_PP_} QN]
set enable_n [pin_signal {u_register_port.enable_q$_DFFE_PP_} QN]
set core_idle_n [pin_signal {u_register_port.u_core_idle_sync.stage_q[1]$_DFF_P_} QN]

# address 0x004
eco_gate address_high_a NOR4xp25_ASAP7_75t_L [list A $address(11) B $address(10) C $address(9) D $address(8) Y address_high_a]
eco_gate address_high_b NOR4xp25_ASAP7_75t_L [list A $address(7) B $address(6) C $address(5) D $address(4) Y address_high_b]
eco_gate address_low NOR3x1_ASAP7_75t_L [list A $address(3) B $address(1) C $address(0) Y address_low]
eco_gate address_output AND4x1_ASAP7_75t_L [list A address_high_a B address_high_b C address_low D $address(2) Y address_output]

# a local access taken in this cycle, out of reset
eco_gate pending_n NAND3x1_ASAP7_75t_L [list A $request B $acknowledge_n C $request_n Y pending_n]
eco_gate local NOR2xp67_ASAP7_75t_L [list A pending_n B $reset_register Y local]
eco_gate select AND2x2_ASAP7_75t_L [list A local B address_output Y select]
eco_gate select_n INVx1_ASAP7_75t_L [list A select Y select_n]
eco_gate write_select AND2x2_ASAP7_75t_L [list A select B $write Y write_select]

# A write is taken only while ENABLE is 0 and the core is seen idle, else refused.
eco_gate core_idle INVx1_ASAP7_75t_L [list A $core_idle_n Y core_idle]
eco_gate refuse NAND2xp5_ASAP7_75t_L [list A $enable_n B core_idle Y refuse]
eco_gate allowed INVx1_ASAP7_75t_L [list A refuse Y allowed]
eco_gate refuse_write AND2x2_ASAP7_75t_L [list A write_select B refuse Y refuse_write]
eco_gate load AND2x2_ASAP7_75t_L [list A write_select B allowed Y load]
eco_gate load_n INVx1_ASAP7_75t_L [list A load Y load_n]

# REFUSED and read data bit 0 each gain a term; 1.0 gives 0 for both at address 0x004.
set refused_next [take_pin {u_register_port.refused_q$_DFFE_PP_} D]
eco_gate refused_next OR2x2_ASAP7_75t_L [list A $refused_next B refuse_write Y refused_next]
[find_pin {u_register_port.refused_q$_DFFE_PP_} D] connect [new_net refused_next]
eco_gate read_output NOR3x1_ASAP7_75t_L [list A select_n B $write C offset_binary_n Y read_output]
set read_data_next [take_pin {u_register_port.read_data_q[0]$_DFF_P_} D]
eco_gate read_data_next OR2x2_ASAP7_75t_L [list A $read_data_next B read_output Y read_data_next]
[find_pin {u_register_port.read_data_q[0]$_DFF_P_} D] connect [new_net read_data_next]

# OUTPUT register: D = !reset & (load ? wdata[0] : q), built on QN
eco_gate write_data_n INVx1_ASAP7_75t_L [list A $write_data Y write_data_n]
eco_gate output_select_n AO22x1_ASAP7_75t_L [list A1 load A2 write_data_n B1 load_n B2 offset_binary_n Y output_select_n]
eco_gate output_next NOR2xp67_ASAP7_75t_L [list A output_select_n B $reset_register Y output_next]
eco_register {u_register_port.offset_binary_q$_DFFE_PP_} SDFHx1_ASAP7_75t_L {u_register_port.enable_q$_DFFE_PP_} \
    [list D output_next QN offset_binary_n]

# core side, core_clk
set core_anchor {u_core_access.u_enable_sync.stage_q[1]$_DFF_P_}
set reset_core [pin_signal {u_core_reset_sync.stage_q[1]$_DFF_P_} QN $core_anchor]
set idle_n [pin_signal {u_sequencer.idle_q$_DFFE_PP_} QN]

# Two-flop synchronizer, cleared by the core reset. Its stages and the copy follow each
# other on one scan chain, between two flops of the core clock, so no chain ends on the
# first stage.
eco_gate sync_first NOR2xp67_ASAP7_75t_L [list A offset_binary_n B $reset_core Y sync_first]
eco_register {u_core_access.u_offset_binary_sync.stage_q[0]$_DFF_P_} SDFHx1_ASAP7_75t_L $core_anchor \
    [list D sync_first QN sync_first_n]
eco_gate sync_second NOR2xp67_ASAP7_75t_L [list A sync_first_n B $reset_core Y sync_second]
eco_register {u_core_access.u_offset_binary_sync.stage_q[1]$_DFF_P_} SDFHx1_ASAP7_75t_L \
    {u_core_access.u_offset_binary_sync.stage_q[0]$_DFF_P_} [list D sync_second QN sync_second_n]

# the core's copy follows the synchronized bit in Idle and holds otherwise
eco_gate idle INVx1_ASAP7_75t_L [list A $idle_n Y idle]
eco_gate copy_select_n AO22x1_ASAP7_75t_L [list A1 idle A2 sync_second_n B1 $idle_n B2 copy_n Y copy_select_n]
eco_gate copy_next NOR2xp67_ASAP7_75t_L [list A copy_select_n B $reset_core Y copy_next]
eco_register {u_core_access.offset_binary_q$_DFFE_PP_} SDFHx1_ASAP7_75t_L \
    {u_core_access.u_offset_binary_sync.stage_q[1]$_DFF_P_} [list D copy_next QN copy_n]

# Bit 13 of each DAC output register is inverted while the copy is 1 out of reset.
eco_gate invert NOR2xp67_ASAP7_75t_L [list A copy_n B $reset_core Y invert]
foreach lane {0 1 2 3} {
    set sign_next [take_pin "u_lane$lane.sample_q\[13\]\$_DFF_P_" D]
    eco_gate lane${lane}_sign XOR2xp5_ASAP7_75t_L [list A $sign_next B invert Y lane${lane}_sign]
    [find_pin "u_lane$lane.sample_q\[13\]\$_DFF_P_" D] connect [new_net lane${lane}_sign]
}
