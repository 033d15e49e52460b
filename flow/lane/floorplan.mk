# Floorplan, pins, scan swap and power grid of the lane

# The outline follows the area of the synthesized lane, whatever its FIFO
# depth, so it is only known once synthesis has run.
export LANE_NETLIST ?= $(WORK_HOME)/synth/fmap_lane.v
ifneq ($(wildcard $(LANE_NETLIST)),)
export DIE_AREA := $(shell python3 $(PROJECT_ROOT)/flow/tile.py die --netlist $(LANE_NETLIST))
export CORE_AREA := $(shell python3 $(PROJECT_ROOT)/flow/tile.py core --netlist $(LANE_NETLIST))
endif

# The flow sources this script right after the tracks are made, and then
# leaves the pins where it put them.
export FOOTPRINT_TCL = $(LANE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LANE_FLOW_DIR)/../common/scan_swap.tcl
export PDN_TCL = $(LANE_FLOW_DIR)/pdn.tcl

# Timing-driven placement removes the synthesis buffers anyway, so the
# floorplan removes them at once instead of repairing timing with them.
export REMOVE_ABC_BUFFERS = 1
