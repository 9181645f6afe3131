include = "signoff/lcf_lane.limits.toml"
design = "designs/lcf_lane.json"

[files]
synth = "build/flow/lcf_lane/synth.v"
def = "build/flow/lcf_lane/final.def"
gds = "build/flow/lcf_lane/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/lcf_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lcf_lane.sdc"]

# PORT BUDGETS OF THE PARTITION
[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [0.0, 0.48]
against = "pin"

# One core cycle from a top flop to the partition's input flop, shared with the top's wiring
[[timing.port]]
name = ["deskew_release", "timestamp"]
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["deskew_arm", "trace_credit"]
modes = ["func"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["trace_data", "trace_valid", "trace_last"]
modes = ["func"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["deskew_marker", "lane_locked"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Chain ends carry no function in this mode, and get a nominal budget against core_clk
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, multiplexers, lockup latches and chains are added in the layout after synthesis, and scan_en is 0 in the functional mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, open while the launching clock is low"
