kind = "block"
kit = "asap7"
cells = 75000

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.677966
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_lane_clk"]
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

[power]
macro_mw.fakeregfile_32x46 = 1.0
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_cw_cycles"
max = 68.0

[[goal]]
figure = "die_area_um2"
max = 20832
