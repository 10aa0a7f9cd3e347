# Netlist patch of release 1.3: EVENTS and REVISION on the spares of the 1.2 layout
#
# Written by hand against the 1.2 netlist and proved against the 1.3 RTL by sign-off's
# equiv and rtl checks on the patched database before routing. Every register is a scan
# flop with QN only, resets are synchronous logic on D, and names ending in _n carry the
# inverted value. Pins not listed stay on their cluster's tie nets.

# core side, core_clk
set anchor {u_counters.count_q[34]$_DFFE_PP_}
set reset [signal_near {u_core_reset_sync.stage_q[1]$_DFF_P_} QN same spare12_c001_sdfh_0]
set reset_n [signal_near {u_core_reset_sync.stage_q[1]$_DFF_P_} QN inverted spare12_c001_sdfh_0]

# Counter index 6 in the access state. The 1.2 decode of the counters' read select gives
# the access state inverted (_35549_) and address bit 0 (_35547_); _35563_ gives
# address_q[11] | !address_q[3], the inverse of a read-and-clear.
set execute_n [pin_net _35549_ Y]
set address_0 [pin_net _35547_ Y]
set not_clear [pin_net _35563_ Y]
use_spare spare12_c001_nor4_0 NOR4 [list A $execute_n B [pin_net {u_core_access.address_q[1]$_DFFE_PP_} QN] \
    C [pin_net {u_core_access.address_q[2]$_DFFE_PP_} QN] D $address_0 Y index6]
use_spare spare12_c001_inv1_0 INV [list A index6 Y index6_n]
use_spare spare12_c001_nor2_0 NOR2 [list A index6_n B $not_clear Y events_clear]
use_spare spare12_c001_inv1_1 INV [list A events_clear Y events_clear_n]

# SATURATED: set by a saturation in any lane
set saturated_0_n [signal_near {u_lane0.saturated_q$_DFF_P_} QN same spare12_c001_nand2_0]
set saturated_1_n [signal_near {u_lane1.saturated_q$_DFF_P_} QN same spare12_c001_nand2_0]
set saturated_2_n [signal_near {u_lane2.saturated_q$_DFF_P_} QN same spare12_d039_nand2]
set saturated_3_n [signal_near {u_lane3.saturated_q$_DFF_P_} QN same spare12_d039_nand2]
use_spare spare12_c001_nand2_0 NAND2 [list A $saturated_0_n B $saturated_1_n Y saturated_01]
use_spare spare12_d039_nand2 NAND2 [list A $saturated_2_n B $saturated_3_n Y saturated_23]
use_spare spare12_d039_nor2 NOR2 [list A saturated_01 B saturated_23 Y saturated_any_n]
use_spare spare12_c001_oai22 OAI22 [list A1 saturated_flag_n A2 events_clear B1 saturated_any_n B2 low Y saturated_set]
use_spare spare12_d039_maj AND2 [list A saturated_set B $reset_n C low Y saturated_next]
use_spare_register spare12_c001_sdfh_0 SATURATED $anchor [list D saturated_next QN saturated_flag_n]

# UNDERRUN
set underrun [signal_near {u_input.underrun_q$_DFF_P_} QN inverted spare12_c001_aoi22]
use_spare spare12_d016_inv1 INV [list A underrun_flag_n Y underrun_flag]
use_spare spare12_c001_aoi22 AOI22 [list A1 $underrun B1 underrun_flag B2 events_clear_n Y underrun_set_n]
use_spare spare12_d016_nor2 NOR2 [list A underrun_set_n B $reset Y underrun_next]
use_spare_register spare12_c001_sdfh_1 UNDERRUN spare12_c001_sdfh_0 [list D underrun_next QN underrun_flag_n]

# FRAMING_ERROR
set framing [signal_near {u_input.framing_q$_SDFF_PP0_} QN inverted spare12_d016_ao22]
use_spare spare12_d016_inv2 INV [list A framing_flag_n Y framing_flag]
use_spare spare12_d016_ao22 AO22 [list A1 $framing B1 framing_flag B2 events_clear_n Y framing_set]
use_spare spare12_d016_maj AND2 [list A framing_set B $reset_n C low Y framing_next]
use_spare_register spare12_c001_sdfh_2 FRAMING_ERROR spare12_c001_sdfh_1 [list D framing_next QN framing_flag_n]

# The flags go to response bits 2:0 at index 6, where the 1.2 read select gives 0.
use_spare spare12_d039_inv1 INV [list A saturated_flag_n Y saturated_flag]
set response_0 [take_pin {u_core_access.response_data_q[0]$_DFFE_PP_} D]
use_spare spare12_c001_ao22 AO22 [list A1 $response_0 B1 index6 B2 saturated_flag Y response_0]
[find_pin {u_core_access.response_data_q[0]$_DFFE_PP_} D] connect [new_net response_0]
set response_1 [take_pin {u_core_access.response_data_q[1]$_DFFE_PP_} D]
use_spare spare12_d039_ao22 AO22 [list A1 $response_1 B1 index6 B2 underrun_flag Y response_1]
[find_pin {u_core_access.response_data_q[1]$_DFFE_PP_} D] connect [new_net response_1]
set response_2 [take_pin {u_core_access.response_data_q[2]$_DFFE_PP_} D]
use_spare spare12_c001_nor2_2 NOR2 [list A index6_n B framing_flag_n Y framing_read]
use_spare spare12_d079_maj OR2 [list A $response_2 B framing_read C high Y response_2]
[find_pin {u_core_access.response_data_q[2]$_DFFE_PP_} D] connect [new_net response_2]

# register side, reg_clk
# EVENTS and its read-and-clear (0x016, 0x01E) become core reads: the counter-address
# term a1 & a2 of _35521_ takes a0 too, so only 0x017 and 0x01F stay local.
set address_2_n [pin_net _35801_ Y]
set address_0_n [pin_net _35473_ Y]
take_pin _35521_ A2
use_spare spare12_c003_nor2_0 NOR2 [list A $address_2_n B $address_0_n Y address_2_and_0]
[find_pin _35521_ A2] connect [new_net address_2_and_0]

# REVISION (0x005) reads 1 in a local read; 1.1's decode gives the upper address bits.
set write [port_near reg_write same spare12_c001_nor4_1]
use_spare spare12_c001_nand3 NAND3 [list A [named_net eco11_address_high_a] B [named_net eco11_address_high_b] \
    C [named_net eco11_local] Y revision_high_n]
set address_3 [port_near {reg_addr[3]} same spare12_c001_nor4_1]
set address_1 [port_near {reg_addr[1]} same spare12_c001_nor4_1]
use_spare spare12_c001_nor4_1 NOR4 [list A $address_3 B $address_1 C $write D revision_high_n Y revision_read_low]
set read_data [take_pin {u_register_port.read_data_q[0]$_DFF_P_} D]
use_spare spare12_d079_ao22 AO22 [list A1 $read_data B1 revision_read_low B2 address_2_and_0 Y read_data_0]
[find_pin {u_register_port.read_data_q[0]$_DFF_P_} D] connect [new_net read_data_0]
