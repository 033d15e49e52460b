# Capacity of the layers at the global route
# fastroute.tcl keeps a quarter of every layer's tracks in reserve, which
# also steers the placement. At the global route after the clock trees that
# reserve left the row channels of the west column short (2,096 wires
# across the channel between rows 2 and 3 against 1,940 tracks counted),
# while detailed routing of the top has finished in under a minute with no
# marker. The global route keeps 15% in reserve instead; the lanes' share of
# M7 stays as fastroute.tcl sets it.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
