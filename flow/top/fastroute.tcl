# Global routing layers and capacity

array set floorplan [exec $::env(PYTHON_EXE) $::env(TOP_FLOW_DIR)/floorplan.py tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# Signals that pass over a lane keep to their share of its M7 tracks, and
# the rest of the through traffic goes over the banks and channels.
for {set lane 0} {$lane < 8} {incr lane} {
    set_global_routing_region_adjustment $floorplan(lane_box,$lane) -layer M7 \
        -adjustment [expr {1.0 - $floorplan(lane_m7_share)}]
}
