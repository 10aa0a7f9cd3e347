# Tweed-SFB synthesis filter bank, low-power implementation: limits from the specification.
# The same function, cycle for cycle, clocks and outline as the 1.2288 GHz block, with less
# power on the same workload.
# Flat block, ASAP7, one level. Times in ns.

kind = "block"
kit = "asap7"

# Planned size, corrected after the first synthesis: about 38,000 placed cells at
# seven taps, the largest allowed. This ceiling is twice that.
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Power is judged on the sustained stream of the workload run at the typical corner in the
# functional mode, the window in which the 1.2288 GHz block drew 75.97 mW.
[power]
macro_mw = { fakeram7_64x256 = 5.0 }
mode = "func"
corner = "TT"
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# Clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

# Clocks, scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.120]

# Transform input, west edge: 330 ps outside the block each way
[[timing.port]]
name = ["tf_valid", "tf_last", "tf_data", "tf_ready"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# DAC output, east edge
[[timing.port]]
name = ["dac_data"]
modes = ["func"]
output_ns = [0.0, 0.410]

# Register port, north edge, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Drivers and loads, every mode
[[timing.port]]
name = ["tf_valid", "tf_last", "tf_data", "core_clk", "core_rst_n", "reg_clk", "reg_rst_n", "reg_req", "reg_write", "reg_addr", "reg_wdata", "scan_en", "scan_in"]
driver = "BUFx4_ASAP7_75t_L"

# Transform and DAC pins abut their neighbours; register and scan outputs cross the chip
[[timing.port]]
name = ["tf_ready", "dac_data"]
load_ff = 5.0

[[timing.port]]
name = ["reg_ack", "reg_rdata", "scan_out"]
load_ff = 10.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_cycles_per_vector"
max = 60

[[goal]]
figure = "bench_underruns"
max = 0

# Outline of the 1.2288 GHz block (199.962 x 142.830 um, 28,561 um2), kept so that the
# low-power block takes the same place in the top. The bound allows two rows of rounding.
[[goal]]
figure = "die_area_um2"
max = 28700

# The chip's 3% of static drop adds the top's grid and the block's, so the block keeps 2%.
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# Power at TT on the sustained workload: at most 70.0 mW, against 75.97 mW for the
# 1.2288 GHz block. The SRAMs' stated 5 mW each (25 mW) is counted in both.
[[goal]]
figure = "power_mw"
max = 70.0
