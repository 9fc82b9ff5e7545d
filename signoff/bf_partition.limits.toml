kind = "block"
kit = "ihp-sg13g2"
cells = 50000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.667

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 80.0

[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Outline at RTL freeze: 521,366 um2 of memories and 655,704 um2 of cells with scan flops at
# 62% give a core of 1,578,953 um2, with the core margin of the built outline.
[[goal]]
figure = "die_area_um2"
max = 1600000
