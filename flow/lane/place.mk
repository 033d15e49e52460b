# Global placement and scan stitching of the lane

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW_DIR)/../common/scan_stitch.tcl

# Just above the 61% that the scan swap leaves, so that the cells spread
# over the whole lane.
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
