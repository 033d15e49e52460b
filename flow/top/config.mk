# Top level: eight lanes, sixteen banks and the top's own logic

export TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
# The level that the scripts in flow/common work on
export FLOW_LEVEL = top

export DESIGN_NAME = fmap_top
export PLATFORM = asap7
export WORK_HOME ?= $(PROJECT_ROOT)/build/top

# Netlist and constraints come from our own synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/fmap_top_m1600.sdc

# Macros
# The lane's views come from the lane flow. The bank has a typical view
# only, which both corners read.
LANE_VIEWS ?= $(PROJECT_ROOT)/build/lane/views
LANE_LEF = $(LANE_VIEWS)/fmap_lane.lef
LANE_SLOW_LIB = $(LANE_VIEWS)/fmap_lane_slow.lib
LANE_FAST_LIB = $(LANE_VIEWS)/fmap_lane_fast.lib
BANK_LEF = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
BANK_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

export ADDITIONAL_LEFS = $(LANE_LEF) $(BANK_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW_LIB) $(BANK_LIB)

# Cells and corners
# The first flavour gives the flops, taps, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW_LIB) $(BANK_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST_LIB) $(BANK_LIB)

# The platform sets this list after us, so it is overridden here.
# DFFHQx4 has no scan twin, and scan flops come only from the swap.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Floorplan
export DIE_AREA = $(shell $(PYTHON_EXE) $(TOP_FLOW_DIR)/floorplan.py die)
export CORE_AREA = $(shell $(PYTHON_EXE) $(TOP_FLOW_DIR)/floorplan.py core)
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl

# The flow's macro placer still runs after our script and finds every macro
# fixed, but its halo keeps cells off each macro. Its default of 10 um would
# take most of the row channels and the edges of the hub and north strip.
export MACRO_PLACE_HALO = 0.5 0.5

# Rows stop 12 um beside a macro, the widest that a channel may be, so the
# side channels and the gaps between lanes and banks get none. Above and
# below a macro they stop at 0.5 um, which leaves six rows in the 2.88 um gap
# between two bank stacks. Those rows carry on the rows of the channel
# between the lanes, and they hold the repeaters of the wires that pass over
# the bank column, which would otherwise jog into the channel beside the lane.
export MACRO_ROWS_HALO_X = 12
export MACRO_ROWS_HALO_Y = 0.5

# Timing repair before placement would only size gates that placement
# sizes again.
export REMOVE_ABC_BUFFERS = 1

# Scan flops go in before the macros are placed, so that the fences take
# them in.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../common/scan_swap.tcl

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/power_check.tcl

# Placement
# The flow's port buffering would come before the fences are dropped, and
# would skip the ports under case analysis; port_buffers.tcl buffers the
# ports in our own step once the fences are gone (PRE_RESIZE_TCL).
export DONT_BUFFER_PORTS = 1
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/../common/scan_stitch.tcl

# The placer keeps none of the buffers of its timing passes. Kept, the
# buffers of wires that pass over the lanes found free rows only in the hub
# and the north strip, and each such wire ran down to the hub and back up.
export GPL_KEEP_OVERFLOW = 0

# The buffering after placement sizes long wires on the M4 and M7 estimate,
# and routed, the longest came out up to twice as slow (696 ps against the
# 320 ps limit in the first sign-off of the routed top). It keeps 40% of the
# slew limit in hand; the step after global routing mends what is left.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/place_buffer.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/place_repair.tcl

include $(TOP_FLOW_DIR)/cts.mk
include $(TOP_FLOW_DIR)/route.mk
