kind = "block"
kit = "asap7"
cells = 82000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.677966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_lane_clk_*"]
modes = ["func"]
period_ns = 1.20458
uncertainty_ns = [0.008, 0.036]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["rx_data_*"]
modes = ["func"]
input_ns = [0.0, 0.48]
against = "pin"

[[timing.port]]
name = ["egress_tready"]
modes = ["func"]
input_ns = [0.0, 0.305]

[[timing.port]]
name = ["egress_*"]
modes = ["func"]
output_ns = [0.0, 0.34]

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

[power]
macro_mw.fakeram7_256x256 = 4.0

[[goal]]
figure = "bench_lost_flits"
max = 0

[[goal]]
figure = "bench_eb_max_occupancy"

[[goal]]
figure = "die_area_um2"
max = 342000
