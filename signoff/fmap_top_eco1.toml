# Block top, release 1.2's layout with ECO 1: the crossbar's rotation reversed
# and the block identifier's revision
# Modes, ports, crossings and the banks are those of release 1.2, in
# signoff/fmap_top_body.toml, which signoff/fmap_top.toml holds as release
# 1.2 signed it off.
include = ["signoff/fmap_top.limits.toml", "flow/top/feed_points.toml", "signoff/fmap_top_body.toml"]
design = "eco/eco1/design.json"

[vars]
lane_views = "build/lane/views"
release_top = "build/top"
eco_build = "build/eco1"

# The patched RTL's synthesized netlist, against which the equivalence check
# proves the ECO's netlist
[files]
synth = "$eco_build/synth/fmap_top.v"
def = "$eco_build/top/results/asap7/fmap_top/base/6_final.def"
gds = "$eco_build/top/results/asap7/fmap_top/base/6_final.gds"

# The ECO keeps release 1.2's routed top but for the crossbar's and the
# identifier's cones. The six cells under except are the old gates of the
# ID read path into u_ring_head.lane_in_flit[1], which the patch leaves
# without a load and the ECO sweeps (eco/eco1/eco.tcl). No register is added
# or removed, so the clock tree needs no entry.
[frozen]
start = "$release_top/results/asap7/fmap_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_41816_", "_41822_", "_41828_", "_41834_", "_41835_", "_41836_"]
reason = "functional ECO 1 on the signed-off top; the excepted cells are the swept gates of the old ID read cone, which no longer drive anything"

# ECO targets from the netlist patch's plan: 22 cells to add, 6 to remove,
# none to resize or move, 56 nets whose pins change. Cells may exceed the
# plan by 10%, and by at least two, for a repair that the path reports may
# call for. The router rips up and routes again some neighbours of each
# changed net, so up to three times the plan's nets may be rerouted.
[[goal]]
figure = "cells_added"
max = 25

[[goal]]
figure = "cells_removed"
max = 8

[[goal]]
figure = "cells_resized"
max = 2

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 168

# The lane of release 1.2
[[macro]]
name = "fmap_lane"
lef = "$lane_views/fmap_lane.lef"
gds = "build/lane/results/asap7/fmap_lane/base/6_final.gds"
lib = { slow = "$lane_views/fmap_lane_slow.lib", typical = "$lane_views/fmap_lane_typical.lib", fast = "$lane_views/fmap_lane_fast.lib" }
