# Tweed-SFB sign-off configuration; the locked limits hold the specification's part.
include = "signoff/sfb.limits.toml"
design = "design.json"

[files]
synth = "build/sfb/synth.v"
def = "build/sfb/place_detail.def"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_shift.sdc"]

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

# The chip allows 3% of static drop; the block's drop and the top's add, so the block keeps 2%.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Activity of the sustained workload, without the coefficient load before it
[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"
