# Lane partition (fmap_lane): the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = "lane_clk"
modes = ["m1600"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "lane_clk"
modes = ["m800"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fec_clk"
modes = ["m1600", "m800"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["m1600", "m800"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: 54% utilization and 2:1 from the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 3573.3
