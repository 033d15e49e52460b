# Lane partition: the routed lane with spare cells
include = ["signoff/fmap_lane.limits.toml", "signoff/fmap_lane_body.toml", "signoff/spares.toml"]
design = "designs/fmap_lane.json"

# The spares add no function, so the netlist is proved against the lane's
# synthesis.
[files]
synth = "build/lane/synth/fmap_lane.v"
def = "build/spares/lane/results/asap7/fmap_lane/base/6_final.def"
gds = "build/spares/lane/results/asap7/fmap_lane/base/6_final.gds"

[frozen]
start = "build/lane/results/asap7/fmap_lane/base/6_final.def"

# Targets from the spare stage's plan (spares/spares.tcl): 9 clusters of 16
# spares and 4 tie cells each, 36 tie nets. The router rips up and routes
# again some neighbours of each new net, so up to three times the new nets
# may count as rerouted.
[[goal]]
figure = "cells_added"
min = 180
max = 180

[[goal]]
figure = "nets_rerouted"
max = 108
