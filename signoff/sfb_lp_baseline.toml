# Baseline of the low-power block: the 1.3 sources unchanged through its flow, in its outline,
# measured on the same window. It gives power and timing figures and is never released.
include = "signoff/sfb_lp.limits.toml"
design = "design_lp_baseline.json"

[vars]
routed = "route_detail"

# The final netlist is compared with the block's own synthesis.
[files]
synth = "build/sfb_lp_baseline/synth.v"
def = "build/sfb_lp_baseline/$routed.def"
gds = "build/sfb_lp_baseline/sfb.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sfb_lp/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_lp/shift.sdc"]

# Scan port budgets of the shift mode, on the 5.0 ns tester clock
[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 1.0]

# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name = ["tf_valid", "tf_last", "tf_data", "tf_ready"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = ["dac_data"]
modes = ["shift"]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from core_clk to reg_clk"

[[allow]]
what = "unread_input"
names = ["reg_wdata"]
reason = "no register is wider than 12 bits, so write data bits 31:12 are ignored, as the interface specifies"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_q", "u_register_port.u_core_reset_status_sync.stage_q"]
reason = "the core reset enters a two-flop synchronizer in the core, and a second one in the register domain that shows CORE_RESET and refuses core accesses"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset_sync.stage_q"]
reason = "the register reset enters a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.enable_q", "u_register_port.request_q", "u_core_access.acknowledge_q", "u_sequencer.idle_q"]
reason = "ENABLE, the request and acknowledge of the four-phase handshake, and the core's idle state, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write_q", "u_register_port.request_address_q", "u_register_port.request_write_data_q"]
to = ["u_core_access.write_q", "u_core_access.address_q", "u_core_access.write_data_q"]
reason = "held while the request is high; the core takes them in the cycle in which its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_core_access.response_data_q", "u_core_access.response_refused_q"]
to = ["u_register_port.read_data_q", "u_register_port.refused_q"]
reason = "held while the acknowledge is high; the register side takes them on its synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.offset_binary_q"]
to = ["u_core_access.u_offset_binary_sync.stage_q"]
reason = "OUTPUT.OFFSET_BINARY through two flops into core_clk; the core's copy after them loads only while idle, and OUTPUT is written only while ENABLE is 0 and the core is seen idle"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.shift_q"]
to = ["u_core_access.shift_q"]
reason = "SHIFT is written only while ENABLE is 0, and the core copies it once, when its synchronized ENABLE takes it out of idle"

[[crossing]]
scheme = "other"
from = ["u_register_port.*"]
to = ["scan_out"]
reason = "in the functional mode scan_out shows the last register of its chain and carries no data; the chains cross clocks only through lockup latches in the shift mode"
