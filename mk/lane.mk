# Synthesis, floorplan, placement and views of the lane partition

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk

LANE_CONFIG := flow/lane/config.mk
LANE_BUILD := build/lane
LANE_SDC ?= constraints/fmap_lane_m1600.sdc
LANE_SOURCES ?= $(shell cat rtl/files.f)
LANE_RESETS := rst_dsp_n rst_ring_n
LANE_VIEWS ?= $(LANE_BUILD)/views
# The folder of the final netlist, DEF and GDS that the hand-off takes
LANE_VIEW_RESULTS ?= $(LANE_RESULTS)
LANE_RESULTS = $(call pnr_results,$(LANE_BUILD),fmap_lane)
LANE_NETLIST := $(LANE_BUILD)/synth/fmap_lane.v
LANE_PLACED := $(LANE_BUILD)/placed
LANE_REPORTS := $(LANE_BUILD)/stages
LANE_FINAL := $(LANE_RESULTS)/6_final.odb
LANE_GDS := $(LANE_RESULTS)/6_final.gds

# Libraries and LEFs as the flow sees them, kept in an included makefile
$(LANE_BUILD)/flow_vars.mk: $(LANE_CONFIG) flow/lane/floorplan.mk flow/lane/place.mk flow/lane/cts.mk flow/lane/route.mk
	mkdir -p $(@D)
	$(call flow_vars,$(LANE_CONFIG),LANE,SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
		DONT_USE_CELLS HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS) > $@
-include $(LANE_BUILD)/flow_vars.mk

.PHONY: synth-lane floorplan-lane place-lane cts-lane grt-lane route-lane final-lane views-lane handoff-lane
.PHONY: equiv-lane sizing-lane picture-lane
synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: $(LANE_PLACED)/timing.txt
cts-lane: $(LANE_REPORTS)/cts_slow.txt $(LANE_REPORTS)/cts_fast.txt
grt-lane: $(LANE_REPORTS)/grt_slow.txt $(LANE_REPORTS)/grt_fast.txt
route-lane: $(LANE_RESULTS)/5_route.odb
final-lane: $(LANE_REPORTS)/final_slow.txt $(LANE_REPORTS)/final_fast.txt $(LANE_GDS)
views-lane: $(addprefix $(LANE_VIEWS)/,fmap_lane.lef fmap_lane_slow.lib fmap_lane_typical.lib fmap_lane_fast.lib)
handoff-lane: views-lane $(LANE_VIEWS)/fmap_lane.v $(LANE_VIEW_RESULTS)/6_final.gds
equiv-lane: $(LANE_BUILD)/equiv/passed
picture-lane: doc/images/lane_placed.png doc/images/lane_routed.png

# Content stamps
# A stamp is rewritten only when the sums of its inputs change, so a stage
# reruns on new content and not on a new date alone.
.PHONY: FORCE_LANE
define lane_stamp
$(LANE_BUILD)/stamps/$(1): FORCE_LANE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
$(eval $(call lane_stamp,synth,rtl/files.f $(LANE_SOURCES) $(LANE_SDC) $(LANE_CONFIG) tools/synth.tcl tools/synth.mk,$(SYNTH_DONT_USE)))
$(LANE_NETLIST): $(LANE_BUILD)/stamps/synth
	mkdir -p $(@D)
	$(call synth_command,fmap_lane,$(@D),$(LANE_SOURCES),$(LANE_SDC),$(LANE_CONFIG),,,$(LANE_RESETS))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Floorplan, scan swap and power grid
LANE_FLOORPLAN_INPUTS := $(LANE_NETLIST) $(LANE_SDC) $(LANE_CONFIG) flow/lane/floorplan.mk \
	flow/tile.py flow/lane/pins.tcl flow/common/scan_swap.tcl flow/common/level.tcl flow/lane/pdn.tcl
$(eval $(call lane_stamp,floorplan,$(LANE_FLOORPLAN_INPUTS)))
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_BUILD)/stamps/floorplan
	mkdir -p $(@D)
	cp $(LANE_NETLIST) $(@D)/1_2_yosys.v
	cp $(LANE_SDC) $(@D)/1_2_yosys.sdc
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) do-1_synth do-floorplan)

# Global placement with the scan chains stitched
LANE_PLACE_INPUTS := $(LANE_RESULTS)/2_floorplan.odb flow/lane/place.mk flow/common/scan_stitch.tcl flow/common/level.tcl
$(eval $(call lane_stamp,place,$(LANE_PLACE_INPUTS)))
$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_BUILD)/stamps/place
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Slow-corner timing, utilization and the DEF of the placed lane
$(LANE_PLACED)/timing.txt: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_SDC) flow/lane/report_placed.tcl
	mkdir -p $(@D)
	LANE_DB=$(abspath $<) LANE_SDC=$(abspath $(LANE_SDC)) LANE_DEF=$(abspath $(@D))/fmap_lane.def \
	LANE_LIBS='$(LANE_SLOW_LIB_FILES)' \
	$(call pnr_script,flow/lane/report_placed.tcl) > $@.log 2>&1
	mv $@.log $@
	grep -E '^(wns|tns|worst slack|Design area)' $@

# Repair of the placed design and legal placement
LANE_LEGAL_INPUTS := $(LANE_RESULTS)/3_3_place_gp.odb flow/lane/place.mk
$(eval $(call lane_stamp,legal,$(LANE_LEGAL_INPUTS)))
$(LANE_RESULTS)/3_place.odb: $(LANE_BUILD)/stamps/legal
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) \
		do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Clock tree, timing repair against the built tree, and hold in shift
# The flow's own copy to 4_cts.odb is replaced by the shift hold step.
LANE_SHIFT_SDC := constraints/fmap_lane_shift.sdc
LANE_CTS_INPUTS := $(LANE_RESULTS)/3_place.odb $(LANE_SDC) $(LANE_SHIFT_SDC) flow/lane/cts.mk \
	flow/lane/cts_wires.tcl flow/lane/cts_repair.tcl $(COMMON_SESSION) flow/common/shift_hold.tcl
$(eval $(call lane_stamp,cts,$(LANE_CTS_INPUTS)))
$(LANE_RESULTS)/4_cts.odb: $(LANE_BUILD)/stamps/cts
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) do-4_1_cts)
	FLOW_LEVEL=lane LANE_DB=$(@D)/4_1_cts.odb LANE_DB_OUT=$@ LANE_SDC=$(abspath $(LANE_SHIFT_SDC)) \
	LANE_SLOW_LIBS='$(LANE_SLOW_LIB_FILES)' LANE_FAST_LIBS='$(LANE_FAST_LIB_FILES)' \
	LANE_DONT_USE='$(LANE_DONT_USE_CELLS)' LANE_HOLD_MARGIN=$(LANE_HOLD_SLACK_MARGIN) \
	$(call pnr_script,flow/common/shift_hold.tcl) > $(LANE_BUILD)/logs/asap7/fmap_lane/base/4_2_shift_hold.log 2>&1 \
	|| { tail -20 $(LANE_BUILD)/logs/asap7/fmap_lane/base/4_2_shift_hold.log; false; }
	grep -E '^worst slack' $(LANE_BUILD)/logs/asap7/fmap_lane/base/4_2_shift_hold.log

# Global route with repair
# The router may leave a few edges over its reserve where tracks are still
# free, so its congestion table is printed to be read before detailed routing
# starts.
LANE_GRT_INPUTS := $(LANE_RESULTS)/4_cts.odb flow/lane/route.mk
$(eval $(call lane_stamp,grt,$(LANE_GRT_INPUTS)))
$(LANE_RESULTS)/5_1_grt.odb: $(LANE_BUILD)/stamps/grt
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) do-5_1_grt)
	sed -n '/Final congestion report/,/^Total/p' $(LANE_BUILD)/logs/asap7/fmap_lane/base/5_1_grt.log

# Detailed route and filler cells
$(eval $(call lane_stamp,route,$(LANE_RESULTS)/5_1_grt.odb flow/lane/route.mk))
$(LANE_RESULTS)/5_route.odb: $(LANE_BUILD)/stamps/route
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# Final database, DEF, netlist and GDS
$(eval $(call lane_stamp,final,$(LANE_RESULTS)/5_route.odb flow/lane/route.mk))
$(LANE_FINAL) $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v &: $(LANE_BUILD)/stamps/final
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
$(LANE_GDS): $(LANE_RESULTS)/6_final.def
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) do-gds)

# Timing of a stage at each corner, in a session of its own
# $(call lane_stage_report,DB,PARASITICS,CORNER)
lane_stage_report = mkdir -p $(@D) && \
	FLOW_LEVEL=lane LANE_DB=$(abspath $(1)) LANE_SDC=$(abspath $(LANE_SDC)) LANE_PARASITICS=$(2) LANE_CORNER=$(3) \
	LANE_SPEF=$(abspath $(@D))/$(basename $(@F)).spef \
	LANE_LIBS='$(if $(filter slow,$(3)),$(LANE_SLOW_LIB_FILES),$(LANE_FAST_LIB_FILES))' \
	$(call pnr_script,flow/common/report_stage.tcl) > $@.log 2>&1 && mv $@.log $@ && \
	grep -E '^(corner|worst slack|tns|Design area)' $@
$(LANE_REPORTS)/cts_%.txt: $(LANE_RESULTS)/4_cts.odb $(COMMON_SESSION) flow/common/report_stage.tcl
	$(call lane_stage_report,$<,placement,$*)
$(LANE_REPORTS)/grt_%.txt: $(LANE_RESULTS)/5_1_grt.odb $(COMMON_SESSION) flow/common/report_stage.tcl
	$(call lane_stage_report,$<,global_routing,$*)
$(LANE_REPORTS)/final_%.txt: $(LANE_FINAL) $(COMMON_SESSION) flow/common/report_stage.tcl
	$(call lane_stage_report,$<,extracted,$*)

# Views for the top, each corner in a session of its own
# The views are written without driving cells on the ports, since a driver
# at the clock port would be counted into every arc. They come from the final
# database, and CI takes them from the placed one with estimated wires.
LANE_VIEW_DB ?= $(LANE_FINAL)
LANE_VIEW_PARASITICS ?= extracted
$(LANE_VIEWS)/views.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
lane_view = FLOW_LEVEL=lane LANE_DB=$(abspath $(LANE_VIEW_DB)) LANE_SDC=$(abspath $(LANE_VIEWS)/views.sdc) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_CORNER=$(1) LANE_LIBS='$(2)' LANE_PARASITICS=$(LANE_VIEW_PARASITICS) \
	$(call pnr_script,flow/common/views.tcl) > $(LANE_VIEWS)/$(1).log 2>&1 || { tail -20 $(LANE_VIEWS)/$(1).log; false; }
$(LANE_VIEWS)/fmap_lane_slow.lib $(LANE_VIEWS)/fmap_lane.lef &: $(LANE_VIEW_DB) $(LANE_VIEWS)/views.sdc $(COMMON_SESSION) flow/common/views.tcl
	$(call lane_view,slow,$(LANE_SLOW_LIB_FILES))
$(LANE_VIEWS)/fmap_lane_fast.lib: $(LANE_VIEW_DB) $(LANE_VIEWS)/views.sdc $(COMMON_SESSION) flow/common/views.tcl
	$(call lane_view,fast,$(LANE_FAST_LIB_FILES))
$(LANE_VIEWS)/fmap_lane_typical.lib: $(LANE_VIEW_DB) $(LANE_VIEWS)/views.sdc $(COMMON_SESSION) flow/common/views.tcl
	$(call lane_view,typical,$(call flow_var,$(LANE_CONFIG),TC_NLDM_LIB_FILES))
$(LANE_VIEWS)/fmap_lane.v: $(LANE_VIEW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Views of every mode for the parent, each mode and corner in a session of
# its own
# The three files above stay in 1.6T mode under their own names, because the
# top's layout reads them. These read the hand-off's SPEF, the sign-off's
# extraction of the routed DEF (mk/handoff.mk).
LANE_MODES := m1600 m800 shift
LANE_MODE_VIEWS := $(foreach mode,$(LANE_MODES),$(foreach corner,slow typical fast,$(LANE_VIEWS)/fmap_lane_$(mode)_$(corner).lib))
handoff-lane: $(LANE_MODE_VIEWS)
.SECONDARY: $(LANE_MODE_VIEWS) $(foreach mode,$(LANE_MODES),$(LANE_VIEWS)/views_$(mode).sdc)
$(LANE_VIEWS)/views_%.sdc: constraints/fmap_lane_%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# $(call lane_mode_view,MODE,CORNER,LIBS)
lane_mode_view = FLOW_LEVEL=lane LANE_DB=$(abspath $(LANE_VIEW_DB)) LANE_SDC=$(abspath $(LANE_VIEWS))/views_$(1).sdc \
	LANE_VIEWS=$(abspath $(LANE_VIEWS)) LANE_MODE=$(1) LANE_CORNER=$(2) LANE_LIBS='$(3)' \
	LANE_SPEF=$(abspath $(LANE_VIEWS))/fmap_lane_$(2).spef \
	$(call pnr_script,flow/common/mode_views.tcl) > $(LANE_VIEWS)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(LANE_VIEWS)/$(1)_$(2).log; false; }
LANE_MODE_VIEW_INPUTS := $(LANE_VIEW_DB) $(COMMON_SESSION) flow/common/mode_views.tcl
$(LANE_VIEWS)/fmap_lane_%_slow.lib: $(LANE_VIEWS)/views_%.sdc $(LANE_VIEWS)/fmap_lane_slow.spef $(LANE_MODE_VIEW_INPUTS)
	$(call lane_mode_view,$*,slow,$(LANE_SLOW_LIB_FILES))
$(LANE_VIEWS)/fmap_lane_%_fast.lib: $(LANE_VIEWS)/views_%.sdc $(LANE_VIEWS)/fmap_lane_fast.spef $(LANE_MODE_VIEW_INPUTS)
	$(call lane_mode_view,$*,fast,$(LANE_FAST_LIB_FILES))
$(LANE_VIEWS)/fmap_lane_%_typical.lib: $(LANE_VIEWS)/views_%.sdc $(LANE_VIEWS)/fmap_lane_typical.spef $(LANE_MODE_VIEW_INPUTS)
	$(call lane_mode_view,$*,typical,$(call flow_var,$(LANE_CONFIG),TC_NLDM_LIB_FILES))

# Pictures of the placed and the routed lane
lane_picture = TECH_LEF=$(LANE_TECH_LEF) CELL_LEFS='$(LANE_SC_LEF) $(LANE_ADDITIONAL_LEFS)' \
	LANE_DEF=$(abspath $(1)) LANE_IMAGE=$(abspath $@) LANE_SIGNALS=$(2) LANE_RESOLUTION=$(3) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/lane/picture.tcl > $(4) 2>&1
doc/images/lane_placed.png: $(LANE_PLACED)/timing.txt flow/lane/picture.tcl
	$(call lane_picture,$(LANE_PLACED)/fmap_lane.def,0,0.15,$(LANE_PLACED)/picture.log)

# The routed picture is coarser, to keep the file small.
doc/images/lane_routed.png: $(LANE_RESULTS)/6_final.def flow/lane/picture.tcl
	$(call lane_picture,$<,1,0.22,$(LANE_REPORTS)/picture.log)

# Equivalence of the stitched, placed netlist with the RTL
# The scan outputs leave both designs, and scan_en is held at 0.
$(LANE_BUILD)/equiv/passed: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_NETLIST) tools/equiv/fmap_lane.yaml
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(call equiv_netlist,$<,$(@D)/in/netlist.v,scan_out*)
	$(call equiv_reference,fmap_lane,$(@D)/in/reference.v,$(LANE_SOURCES),$(LANE_SLOW_LIB_FILES),scan_out)
	cp -r $(LANE_BUILD)/synth/stages $(@D)/in/stages
	$(call equiv_job,fmap_lane.yaml,$(@D)/job.yaml,$(LANE_SLOW_LIB_FILES))
	$(call equiv_run,$(@D))
	touch $@

# Sizing study
# Each depth is synthesized from a copy of the RTL with another default, as
# the top never overrides the lane's parameter.
LANE_DEPTHS := 5 6 7
sizing-lane: $(foreach depth,$(LANE_DEPTHS),$(LANE_BUILD)/sizing/depth$(depth)/fmap_lane.v)
$(LANE_BUILD)/sizing/depth%/fmap_lane.v: $(LANE_SOURCES) $(LANE_SDC) tools/synth.tcl
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $(LANE_SOURCES) $(@D)/rtl/
	sed -i -E 's/(parameter int DEPTH = )[0-9]+/\1$*/' $(@D)/rtl/fmap_lane.sv
	grep -q 'parameter int DEPTH = $*' $(@D)/rtl/fmap_lane.sv
	$(call synth_command,fmap_lane,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(LANE_SOURCES))),$(LANE_SDC),$(LANE_CONFIG),,,$(LANE_RESETS))
