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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_buffer.near_full", "u_elastic_buffer.read_gray", "u_elastic_buffer.write_gray", "u_frontend.locked", "u_lane_cdc.event_toggle", "u_lane_cdc.sample_ack", "u_lane_cdc.sample_request", "u_lane_cdc.spacing_toggle", "u_reg_bridge.acknowledge", "u_reg_bridge.request"]
reason = "elastic-buffer Gray pointers and level flags, and the toggles and handshakes of the lane and register bridges, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "rx_rst_n", "core_rst_n"]
to = ["u_ring_reset_sync.stage", "u_lane_reset_core_sync.stage", "u_lane_reset_sync.stage", "u_core_reset_sync.stage"]
modes = ["func"]
reason = "pin resets, asserted asynchronously and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]", "u_lane_reset_sync.stage[1]", "u_reg_bridge.core_down"]
modes = ["func"]
reason = "a domain's synchronized reset, or the bridge's note that the core is down, clears the other side of a crossing asynchronously"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.hold_wdata", "u_reg_bridge.hold_addr", "u_reg_bridge.hold_write"]
reason = "ring-side request held stable until the core acknowledges, loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer_rdata", "u_reg_bridge.answer_error"]
reason = "core-side answer held stable, taken on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane_cdc.spacing_hold"]
reason = "marker spacing held in the core domain, taken on the synchronized spacing toggle"

[[crossing]]
scheme = "qualified"
from = ["u_lane_cdc.sample"]
reason = "lane-side occupancy sample held until acknowledged, taken on the synchronized sample request"

[[crossing]]
scheme = "static"
from = ["lane_index"]
reason = "tied at the top and never switches"

# OWN CHECKS
# Each script that make signoff runs beside this command, on its planted fault
[[fault]]
name = "scan_tied_input"
patch = "tests/faults/scan_tied_input.patch"
command = "make scan-sim LEVEL=lcf_lane STAGE=final"
says = "SCAN FAIL"
needs = ["build/flow/lcf_lane/final.v"]

[[fault]]
name = "xprop_unknown_input"
patch = "tests/faults/xprop_unknown_input.patch"
command = "make xprop LEVEL=lcf_lane STAGE=final"
says = "lcf_lane xprop: failed"
needs = ["build/flow/lcf_lane/final.v"]

[[fault]]
name = "flat_timing_gray"
patch = "tests/faults/flat_timing_gray.patch"
command = "make flat-timing LEVEL=lcf_lane"
says = "FLAT TIMING FAIL"
needs = ["build/flow/lcf_lane/final.v", "build/flow/lcf_lane/final.spef", "build/flow/lcf_lane/final.def",
  "build/flow/lcf_lane/floorplan.def"]

[[fault]]
name = "floorplan_moved_pin"
build = "python3 tests/faults/move_pin.py build/flow/lcf_lane/final.def"
command = "make check-final-floorplan LEVEL=lcf_lane"
says = "floorplan checks failed"
needs = ["build/flow/lcf_lane/floorplan.def"]
