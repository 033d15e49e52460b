# Global and detailed routing, fill and the final report of the top

# The flow's repair at global route takes the wires that pass over the lanes
# for long wires that want buffering, and on this top it put in 69,000
# buffers before it ran out of rows. Only a few scan ends miss there, by up
# to 52 ps in 1.6T mode, so our own step repairs them by sizing.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_repair.tcl

# The kit has no antenna rules, so the repair passes would only cost time.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# A router that has not converged by then will not, so it stops there and the
# run is looked at instead.
export DETAILED_ROUTE_END_ITERATION = 30


export SKIP_REPORT_METRICS = 1

# The GDS takes the lane's own layout. The banks have no layout and stay
# empty cells, which the decks treat as black boxes.
export ADDITIONAL_GDS = $(abspath $(PROJECT_ROOT)/build/lane/results/asap7/fmap_lane/base/6_final.gds)
export GDS_ALLOW_EMPTY = fakeram7_64x256
