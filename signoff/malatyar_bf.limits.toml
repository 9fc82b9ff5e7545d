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

# Outline at RTL freeze. Four partitions as built at 62% (1,700 x 940 um each), the top's
# 831,734 um2 of logic at 64% (532,310 um2 of cells with scan flops), and plain channels of
# 30 um on the four die edges and between the two south partitions: 3,490 x 2,178 um.
[[goal]]
figure = "die_area_um2"
max = 7610000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
