# Block top: the routed top with spare cells, on the lane with spares
# Modes, ports, crossings and the banks are in signoff/fmap_top_body.toml.
include = ["signoff/fmap_top.limits.toml", "flow/top/feed_points.toml", "signoff/fmap_top_body.toml", "signoff/spares.toml"]
design = "design.json"

[vars]
lane_views = "build/spares/lane/views"
top_build = "build/top"

# The spares add no function, so the netlist is proved against the top's
# synthesis.
[files]
synth = "$top_build/synth/fmap_top.v"
def = "build/spares/top/results/asap7/fmap_top/base/6_final.def"
gds = "build/spares/top/results/asap7/fmap_top/base/6_final.gds"

[frozen]
start = "$top_build/results/asap7/fmap_top/base/6_final.def"

# Targets from the spare stage's plan (spares/spares.tcl): 22 clusters of 18
# spares and 4 tie cells each, 88 tie nets. The router rips up and routes
# again some neighbours of each new net, so up to three times the new nets
# may count as rerouted.
[[goal]]
figure = "cells_added"
min = 484
max = 484

[[goal]]
figure = "nets_rerouted"
max = 264

# The lane of this revision, with its whole sign-off run
[[macro]]
name = "fmap_lane"
lef = "$lane_views/fmap_lane.lef"
gds = "build/spares/lane/results/asap7/fmap_lane/base/6_final.gds"
lib = { slow = "$lane_views/fmap_lane_slow.lib", typical = "$lane_views/fmap_lane_typical.lib", fast = "$lane_views/fmap_lane_fast.lib" }
report = "build/signoff/fmap_lane_spares_full/report.json"
