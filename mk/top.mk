# Top level: synthesis, floorplan and placement

include tools/synth.mk
include tools/pnr.mk

TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/top
TOP_SDC ?= constraints/fmap_top_m1600.sdc
TOP_SOURCES ?= $(sort $(wildcard rtl/*.sv))
TOP_RESETS := rst_dsp_n rst_fec_n rst_ring_n
TOP_RESULTS = $(call pnr_results,$(TOP_BUILD),fmap_top)
TOP_NETLIST := $(TOP_BUILD)/synth/fmap_top.v
TOP_PLACED := $(TOP_BUILD)/placed
LANE_VIEWS ?= build/lane/views
TOP_LANE_VIEWS := $(LANE_VIEWS)/fmap_lane.lef $(LANE_VIEWS)/fmap_lane_slow.lib $(LANE_VIEWS)/fmap_lane_fast.lib
TOP_BANK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# The flow reads the lane's views from the same folder as we do.
top_flow = $(call pnr_make,$(TOP_CONFIG),$(TOP_BUILD),fmap_top,LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	SDC_FILE=$(abspath $(TOP_SDC)) $(1))

# Libraries, LEFs and layers as the flow sees them, kept in an included
# makefile. The lane's views are added where they are used, from LANE_VIEWS.
TOP_FLOW_VARS := WC_NLDM_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
$(TOP_BUILD)/flow_vars.mk: $(TOP_CONFIG)
	mkdir -p $(@D)
	$(call flow_vars,$(TOP_CONFIG),TOP,$(TOP_FLOW_VARS)) > $@
-include $(TOP_BUILD)/flow_vars.mk
TOP_LEFS = $(TOP_TECH_LEF) $(TOP_SC_LEF) $(filter-out %/fmap_lane.lef,$(TOP_ADDITIONAL_LEFS)) \
	$(abspath $(LANE_VIEWS))/fmap_lane.lef
TOP_SLOW_LIBS = $(TOP_WC_NLDM_LIB_FILES) $(abspath $(LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB)

.PHONY: synth-top floorplan-top place-top picture-top feed-points-top FORCE_TOP
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_PLACED)/timing.txt
picture-top: doc/images/top_placed.png

# Content stamps: a stage reruns on new content, not on a new date alone
top_stamp = scripts/stamp.sh $(TOP_BUILD)/stamps/$(1) $(2)

# Synthesis, with the lane as a black box timed by its slow view
TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_SDC) $(TOP_CONFIG) tools/synth.tcl tools/synth.mk \
	$(LANE_VIEWS)/fmap_lane_slow.lib
$(TOP_BUILD)/stamps/synth: FORCE_TOP $(TOP_SYNTH_INPUTS)
	$(call top_stamp,synth,$(TOP_SYNTH_INPUTS))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	mkdir -p $(@D)
	$(call synth_command,fmap_top,$(@D),$(TOP_SOURCES),$(TOP_SDC),$(TOP_CONFIG),\
		$(abspath $(LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB),fmap_lane,$(TOP_RESETS))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Floorplan, macros, pins and power grid
# The tile's outline follows the lane's netlist.
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_LANE_VIEWS) flow/tile.py \
	build/lane/synth/fmap_lane.v \
	$(addprefix flow/top/,floorplan.py macros.tcl regions.tcl pins.tcl fastroute.tcl pdn.tcl \
	power_check.tcl feed_points.toml)
$(TOP_BUILD)/stamps/floorplan: FORCE_TOP $(TOP_FLOORPLAN_INPUTS)
	$(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	$(call top_flow,do-1_synth do-floorplan)

# Global placement, then buffering of the long wires between rows and
# legalization
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG)
$(TOP_BUILD)/stamps/place: FORCE_TOP $(TOP_PLACE_INPUTS)
	$(call top_stamp,place,$(TOP_PLACE_INPUTS))
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_BUILD)/stamps/place
	$(call top_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(call top_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Slow-corner timing, congestion, utilization, channels and the DEF
$(TOP_PLACED)/timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/top/report_placed.tcl \
		flow/top/fastroute.tcl
	mkdir -p $(@D)
	TOP_DB=$(abspath $<) TOP_SDC=$(abspath $(TOP_SDC)) TOP_PLACED=$(abspath $(@D)) \
	TOP_LIBS='$(TOP_SLOW_LIBS)' TOP_FLOW_DIR=$(abspath flow/top) PYTHON_EXE=python3 \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_ROUTING_LAYER) \
	$(call pnr_script,flow/top/report_placed.tcl) > $@.log 2>&1
	mv $@.log $@
	grep -E '^(wns|tns|worst slack|Design area|overflow|channel)' $@

# Picture of the placed top
doc/images/top_placed.png: $(TOP_PLACED)/timing.txt flow/top/picture.tcl
	LEF_FILES='$(TOP_LEFS)' \
	DEF_FILE=$(abspath $(TOP_PLACED))/fmap_top.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/top/picture.tcl > $(TOP_PLACED)/picture.log 2>&1

# Feed points of the IR analysis, written again after a change of floorplan
feed-points-top:
	python3 flow/top/floorplan.py feed-points > flow/top/feed_points.toml
