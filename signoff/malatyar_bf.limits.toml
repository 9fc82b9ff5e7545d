kind = "block"
kit = "ihp-sg13g2"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667

[[timing.clock]]
name = ["axi_clk", "axi_aclk"]
modes = ["func"]
period_ns = 13.334

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture"]
period_ns = 20.0

[[timing.clock]]
name = ["shift_ph*"]
modes = ["shift"]
period_ns = 80.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["scan_*", "test_*", "bist_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["adc*", "tx_strobe"]
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = ["bf_*"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_lanes"
min = 2
max = 4

[[goal]]
figure = "focal_points_per_lane"
value = "bench_focal_points_per_interval / bench_lanes"
min = 640
