# Synthesis, floorplan, placement and views of the lane partition

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk

LANE_CONFIG := flow/lane/config.mk
LANE_BUILD := build/lane
LANE_SDC ?= constraints/fmap_lane_m1600.sdc
LANE_SOURCES ?= $(shell cat rtl/files.f)
LANE_RESETS := rst_dsp_n rst_fec_n rst_ring_n
LANE_VIEWS ?= $(LANE_BUILD)/views
LANE_RESULTS = $(call pnr_results,$(LANE_BUILD),fmap_lane)
LANE_NETLIST := $(LANE_BUILD)/synth/fmap_lane.v
LANE_PLACED := $(LANE_BUILD)/placed

# Libraries and LEFs as the flow sees them, kept in an included makefile
$(LANE_BUILD)/flow_vars.mk: $(LANE_CONFIG) flow/lane/floorplan.mk flow/lane/place.mk
	mkdir -p $(@D)
	$(call flow_vars,$(LANE_CONFIG),LANE,SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS) > $@
-include $(LANE_BUILD)/flow_vars.mk

.PHONY: synth-lane floorplan-lane place-lane views-lane equiv-lane sizing-lane picture-lane
synth-lane: $(LANE_NETLIST)
floorplan-lane: $(LANE_RESULTS)/2_floorplan.odb
place-lane: $(LANE_PLACED)/timing.txt
views-lane: $(LANE_VIEWS)/fmap_lane.lef $(LANE_VIEWS)/fmap_lane_slow.lib $(LANE_VIEWS)/fmap_lane_fast.lib
equiv-lane: $(LANE_BUILD)/equiv/passed
picture-lane: doc/images/lane_placed.png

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
	flow/tile.py flow/lane/pins.tcl flow/lane/scan_swap.tcl flow/lane/pdn.tcl
$(eval $(call lane_stamp,floorplan,$(LANE_FLOORPLAN_INPUTS)))
$(LANE_RESULTS)/2_floorplan.odb: $(LANE_BUILD)/stamps/floorplan
	mkdir -p $(@D)
	cp $(LANE_NETLIST) $(@D)/1_2_yosys.v
	cp $(LANE_SDC) $(@D)/1_2_yosys.sdc
	$(call pnr_make,$(LANE_CONFIG),$(LANE_BUILD),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) do-1_synth do-floorplan)

# Global placement with the scan chains stitched
LANE_PLACE_INPUTS := $(LANE_RESULTS)/2_floorplan.odb flow/lane/place.mk flow/lane/scan_stitch.tcl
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

# Views for the top, each corner in a session of its own
# The views are written without driving cells on the ports, since a driver
# at the clock port would be counted into every arc.
$(LANE_VIEWS)/views.sdc: $(LANE_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(LANE_VIEWS)/fmap_lane_slow.lib $(LANE_VIEWS)/fmap_lane.lef &: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_VIEWS)/views.sdc flow/lane/views.tcl
	LANE_DB=$(abspath $<) LANE_SDC=$(abspath $(LANE_VIEWS)/views.sdc) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_CORNER=slow LANE_LIBS='$(LANE_SLOW_LIB_FILES)' \
	$(call pnr_script,flow/lane/views.tcl) > $(LANE_VIEWS)/slow.log 2>&1
$(LANE_VIEWS)/fmap_lane_fast.lib: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_VIEWS)/views.sdc flow/lane/views.tcl
	LANE_DB=$(abspath $<) LANE_SDC=$(abspath $(LANE_VIEWS)/views.sdc) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	LANE_CORNER=fast LANE_LIBS='$(LANE_FAST_LIB_FILES)' \
	$(call pnr_script,flow/lane/views.tcl) > $(LANE_VIEWS)/fast.log 2>&1

# Picture of the placed lane
doc/images/lane_placed.png: $(LANE_PLACED)/timing.txt flow/lane/picture.tcl
	TECH_LEF=$(LANE_TECH_LEF) CELL_LEFS='$(LANE_SC_LEF) $(LANE_ADDITIONAL_LEFS)' \
	LANE_DEF=$(abspath $(LANE_PLACED))/fmap_lane.def LANE_IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/lane/picture.tcl > $(LANE_PLACED)/picture.log 2>&1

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
