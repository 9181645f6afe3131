include = "signoff/fethiye_lcf.limits.toml"
design = "design.json"

[files]
synth = "build/flow/fethiye_lcf/synth.v"
def = "build/flow/fethiye_lcf/final.def"
gds = "build/flow/fethiye_lcf/final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "lcf_lane"
lef = "build/flow/lcf_lane/lcf_lane.lef"
gds = "build/flow/lcf_lane/final.gds"
lib = { slow = "build/flow/lcf_lane/lcf_lane_ss.lib", typical = "build/flow/lcf_lane/lcf_lane_tt.lib", fast = "build/flow/lcf_lane/lcf_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fethiye_lcf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fethiye_lcf.sdc"]

# Chain ends carry no function in this mode, and get a nominal budget against core_clk
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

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
