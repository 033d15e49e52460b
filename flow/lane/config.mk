# Lane partition

LANE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(LANE_FLOW_DIR)/../..)
# The level that the scripts in flow/common work on
export FLOW_LEVEL = lane

export DESIGN_NAME = fmap_lane
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/lane

# Netlist and constraints come from our own synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/fmap_lane_m1600.sdc

# Cells and corners
# The first flavour gives the taps, ties, fill and clock tree buffers. SLVT
# cells are chosen only where a path needs them, and CI holds their share to
# the limit.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform sets this list after us, so it is overridden here.
# DFFHQx4 has no scan twin, and scan flops come only from the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

include $(LANE_FLOW_DIR)/floorplan.mk
include $(LANE_FLOW_DIR)/place.mk
include $(LANE_FLOW_DIR)/cts.mk
include $(LANE_FLOW_DIR)/route.mk
