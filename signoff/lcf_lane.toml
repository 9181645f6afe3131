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
