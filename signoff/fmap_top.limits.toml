# Block top (fmap_top): the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Banks: the SRAM's own Liberty power (3.24 mW a bank on the sustained 1.6T
# workload) covers the 3 mW per SRAM of the specification, so none is added

# Clocks: every mode's SDC defines all five
[[timing.clock]]
name = "dsp_clk_a"
modes = ["m1600", "m800", "shift"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "dsp_clk_b"
modes = ["m1600", "m800", "shift"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fec_clk"
modes = ["m1600", "m800", "shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["m1600", "m800", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "scan_clk"
modes = ["m1600", "m800", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Encoder interface (north): AXI4-Stream lanes on fec_clk
[[timing.port]]
name = "s_axis*"
modes = ["m1600", "m800"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

# Superframe sync from the DSP (south), on the lane clock
[[timing.port]]
name = "sf_sync"
modes = ["m1600", "m800"]
input_ns = [0.0, 0.49]

# Tributaries (south): half the lane period
[[timing.port]]
name = "trib*"
modes = ["m1600", "m800"]
output_pct = [0.0, 50.0]

# Control ring (west), on ring_clk, with ready in both directions
[[timing.port]]
name = "ring_in_*"
modes = ["m1600", "m800"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ring_out_*"
modes = ["m1600", "m800"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift, timed at the pins as a tester drives them
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained 1.6T load: lowest lane's share of fec_clk cycles with a transfer
[[goal]]
figure = "bench_ingress_accept_pct"
min = 90.0

# Outline at RTL freeze: eight lane tiles at 54%, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 88437.0
