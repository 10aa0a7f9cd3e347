# Release 1.1's RTL with its own testbench and the programs of the 1.3 copy, for mutant draws alone
# (make mutants-11, which draws with seed 5). The 1.1 testbench runs the
# twelve released runs, and the 1.3 copy the new programs that apply to 1.1, alone
# (events_resets needs the EVENTS register of 1.3).
include = "signoff/sfb.limits.toml"
design = "eco/design.json"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis; the RTL ties scan_out low"

[[extra_bench]]
top = "sfb_tb"
files = ["build/eco13/src/tb/sfb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=withdrawn_access", "+test=output_resets"]
