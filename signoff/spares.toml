# Spare cells: what both levels' configurations share
# The spares and their tie cells are new cells on the signed-off layout, and
# the spare flip-flops would count as new sinks of the clock tree, so every
# kind is kept but for them. Fill changes where the clusters go, so the base
# layers are not kept.
[frozen]
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["spare_*"]
reason = "spare cells added on the signed-off layout, each cluster with its own tie cells; only they are new, and no start cell moves, changes or goes"

# No cell of the start may go, change or move.
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
