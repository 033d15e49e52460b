# Floorplan, pins, scan swap and power grid of the lane

export DIE_AREA := $(shell python3 $(PROJECT_ROOT)/flow/tile.py die)
export CORE_AREA := $(shell python3 $(PROJECT_ROOT)/flow/tile.py core)

# The flow sources this script right after the tracks are made, and then
# leaves the pins where it put them.
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# Timing-driven placement removes the synthesis buffers anyway, so the
# floorplan removes them at once instead of repairing timing with them.
export REMOVE_ABC_BUFFERS = 1
