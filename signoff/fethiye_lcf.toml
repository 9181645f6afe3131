include = ["signoff/fethiye_lcf.limits.toml", "signoff/fethiye_lcf.bumps.toml"]
design = "design.json"
# The top is about twice the partition, and the layout checks need longer than their default time
patience = 3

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
# The partition's own whole run, by make signoff LEVEL=lcf_lane
report = "build/check/lcf_lane_signoff/report.json"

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
what = "constant_output"
names = ["egress_tlast"]
reason = "every egress beat is a whole transfer, so tlast is tied high (the specification, Reader and egress)"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, open while the launching clock is low"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.acknowledge", "u_reg_bridge.request", "u_ring_master.dropped_toggle"]
reason = "the register bridge's request and acknowledge and the ring master's drop toggle, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "core_rst_n"]
to = ["u_ring_reset_sync.stage", "g_pair_reset[*].u_reset_sync.stage", "g_reader_reset[*].u_reset_sync.stage", "u_central_reset_sync.stage", "u_count_reset_sync.stage", "u_crossbar_reset_sync.stage", "u_egress_reset_sync.stage"]
modes = ["func"]
reason = "pin resets, asserted asynchronously and released through a reset synchronizer in each domain and region"

# The partition is a black box here, so its pin is no flip-flop and the reset scheme can't be traced
# into it; the partition's own sign-off checks its reset synchronizers
[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "ring_rst_n", "core_rst_n"]
to = ["u_lane_*.rx_rst_n", "u_lane_*.ring_rst_n", "u_lane_*.core_rst_n"]
modes = ["func"]
reason = "pin resets into each partition, which releases them through its own reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_reg_bridge.core_down"]
modes = ["func"]
reason = "the bridge's note that the core is down clears the ring side of the crossing asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_wdata", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_write"]
reason = "ring-side request held stable until the core acknowledges, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer_rdata", "u_reg_bridge.answer_error"]
reason = "core-side answer held stable, taken on the synchronized acknowledge"

# OWN CHECKS
# Each script that make signoff runs beside this command, on its planted fault. The top's scan shift
# simulation takes about 20 minutes on one core, too long to repeat in every sign-off run: its planted
# fault is run with make scan-sim SCAN_SIM_ARGS=--plant-fault and kept in the run records.
[[fault]]
name = "xprop_unknown_input"
patch = "tests/faults/xprop_unknown_input.patch"
command = "make xprop LEVEL=fethiye_lcf STAGE=final"
says = "fethiye_lcf xprop: failed"
needs = ["build/flow/fethiye_lcf/final.v", "build/flow/lcf_lane/final.v"]

[[fault]]
name = "flat_timing_gray"
patch = "tests/faults/flat_timing_gray.patch"
command = "make flat-timing"
says = "FLAT TIMING FAIL"
needs = ["build/flow/fethiye_lcf/final.v", "build/flow/fethiye_lcf/final.spef", "build/flow/fethiye_lcf/final.def",
  "build/flow/lcf_lane/final.v", "build/flow/lcf_lane/final.spef", "build/flow/lcf_lane/final.def",
  "build/flow/lcf_lane/lcf_lane.lef", "build/flow/lcf_lane/lcf_lane_ss.lib", "build/flow/lcf_lane/lcf_lane_ff.lib",
  "build/flow/lcf_lane/lcf_lane_tt.lib", "build/flow/fethiye_lcf/floorplan.def", "build/flow/lcf_lane/floorplan.def",
  "build/flow/fethiye_lcf/scan_chains.txt"]

[[fault]]
name = "floorplan_moved_pin"
build = "python3 tests/faults/move_pin.py build/flow/fethiye_lcf/final.def"
command = "make check-final-floorplan LEVEL=fethiye_lcf"
says = "floorplan checks failed"
needs = ["build/flow/fethiye_lcf/floorplan.def", "build/flow/lcf_lane/lcf_lane.lef", "build/flow/fethiye_lcf/scan_chains.txt"]
