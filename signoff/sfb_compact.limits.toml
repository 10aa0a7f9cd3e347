# Tweed-SFB synthesis filter bank, compact outline: limits from the specification.
# The same function, cycle for cycle, and clocks as the 1.2288 GHz block, at 70% starting
# utilization instead of 50%.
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

[power]
macro_mw = { fakeram7_64x256 = 5.0 }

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

# Outline: 70% starting utilization of the 1.3 cells and the SRAMs, with the keep-out and
# the die margins, is about 20,800 um2 (170.6 x 121.9 um at 1.4:1). The bound allows for
# rounding to the placement grid and a few more cells than estimated.
[[goal]]
figure = "die_area_um2"
max = 21000

# The chip's 3% of static drop adds the top's grid and the block's, so the block keeps 2%.
[[goal]]
figure = "ir_drop_pct"
max = 2.0
