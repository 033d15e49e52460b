# Spare cells on the routed lane and the routed top

SPARES := build/spares
SPARES_DIR := spares
SPARES_STAMP = scripts/stamp.sh $(SPARES)/stamps/$(1) $(2)
.PHONY: FORCE_SPARES spares-lane spares-top spares-final spares-plan

SPARES_LANE := $(SPARES)/lane
SPARES_LANE_RESULTS = $(call pnr_results,$(SPARES_LANE),fmap_lane)
SPARES_LANE_LOGS = $(SPARES_LANE)/logs/asap7/fmap_lane/base
SPARES_LANE_VIEWS := $(SPARES_LANE)/views
SPARES_TOP := $(SPARES)/top
SPARES_TOP_RESULTS = $(call pnr_results,$(SPARES_TOP),fmap_top)
SPARES_TOP_LOGS = $(SPARES_TOP)/logs/asap7/fmap_top/base
SPARES_TOP_VIEWS := $(SPARES_TOP)/views

# $(call spares_stage,LEVEL,START,OUT,MIN_LAYER,MAX_LAYER,LOG)
spares_stage = SPARE_LEVEL=$(1) SPARE_DB_IN=$(abspath $(2)) SPARE_DB_OUT=$(abspath $(3)) \
	SPARE_REPORTS=$(abspath $(SPARES))/$(1)/stage FILL_CELLS='$(TOP_FILL_CELLS)' \
	MIN_ROUTING_LAYER=$(4) MAX_ROUTING_LAYER=$(5) $(call pnr_script,$(SPARES_DIR)/spares.tcl) > $(6) 2>&1 \
	|| { tail -20 $(6); exit 1; }; grep -E '^spares:' $(6)

# Plans of both levels from the final databases, without a change
spares-plan: $(LANE_FINAL) $(TOP_RESULTS)/6_final.odb
	mkdir -p $(SPARES)/plan
	SPARE_PLAN_ONLY=1 $(call spares_stage,lane,$(LANE_FINAL),/dev/null,$(LANE_MIN_ROUTING_LAYER),$(LANE_MAX_ROUTING_LAYER),$(SPARES)/plan/lane.log)
	SPARE_PLAN_ONLY=1 $(call spares_stage,top,$(TOP_RESULTS)/6_final.odb,/dev/null,$(TOP_MIN_ROUTING_LAYER),$(TOP_MAX_ROUTING_LAYER),$(SPARES)/plan/top.log)

# Lane
# The folder holds the flow's results under their usual names, so that the
# flow's final report and GDS steps run on it as on the level without spares.
SPARES_LANE_INPUTS = $(LANE_FINAL) $(SPARES_DIR)/spares.tcl
$(SPARES)/stamps/lane: FORCE_SPARES $(SPARES_LANE_INPUTS)
	$(call SPARES_STAMP,lane,$(SPARES_LANE_INPUTS))
$(SPARES_LANE_RESULTS)/6_1_fill.odb: $(SPARES)/stamps/lane
	mkdir -p $(@D) $(SPARES_LANE_LOGS) $(SPARES_LANE)/stage
	cp $(addprefix $(LANE_RESULTS)/,1_2_yosys.sdc 1_2_yosys.v 5_route.sdc 6_1_fill.sdc) $(@D)/
	$(call spares_stage,lane,$(LANE_FINAL),$@,$(LANE_MIN_ROUTING_LAYER),$(LANE_MAX_ROUTING_LAYER),$(SPARES_LANE_LOGS)/6_0_spares.log)
spares_lane_flow = $(call pnr_make,$(LANE_CONFIG),$(SPARES_LANE),fmap_lane,SDC_FILE=$(abspath $(LANE_SDC)) $(1))
$(SPARES_LANE_RESULTS)/6_final.odb $(SPARES_LANE_RESULTS)/6_final.def $(SPARES_LANE_RESULTS)/6_final.v &: \
		$(SPARES_LANE_RESULTS)/6_1_fill.odb
	$(call spares_lane_flow,do-6_final.sdc do-6_report)
$(SPARES_LANE_RESULTS)/6_final.gds: $(SPARES_LANE_RESULTS)/6_final.def
	$(call spares_lane_flow,do-gds)
spares-lane: $(SPARES_LANE_RESULTS)/6_final.gds $(SPARES_LANE_RESULTS)/6_final.v

# Views of the lane with spares
# The lane's view rules and the hand-off's run again in a make of their own,
# on this folder's database. Both levels without spares are marked old, so
# that nothing of theirs is remade here.
SPARES_RELEASE_FILES = $(LANE_FINAL) $(LANE_RESULTS)/6_final.def $(LANE_RESULTS)/6_final.v $(LANE_GDS) \
	$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds
SPARES_VIEW_VARIABLES = LANE_VIEWS=$(SPARES_LANE_VIEWS) LANE_VIEW_DB=$(SPARES_LANE_RESULTS)/6_final.odb \
	LANE_VIEW_RESULTS=$(SPARES_LANE_RESULTS) TOP_VIEWS=$(SPARES_TOP_VIEWS) TOP_VIEW_RESULTS=$(SPARES_TOP_RESULTS) \
	HANDOFF_DIR=$(SPARES)/handoff HANDOFF_CHECK=$(SPARES)/handoff_check HANDOFF_RUN=_spares_full
spares_make = $(MAKE) --no-print-directory $(SPARES_VIEW_VARIABLES) $(addprefix -o ,$(SPARES_RELEASE_FILES))
SPARES_LANE_TOP_VIEWS = $(addprefix $(SPARES_LANE_VIEWS)/,fmap_lane.lef fmap_lane_slow.lib fmap_lane_fast.lib fmap_lane_typical.lib)

# Inside that make the lane's own rules make these files.
ifneq ($(LANE_VIEWS),$(SPARES_LANE_VIEWS))
$(SPARES_LANE_TOP_VIEWS) &: $(SPARES_LANE_RESULTS)/6_final.odb
	+$(spares_make) views-lane
endif

# Top
# The routed top, with the lane's views and GDS of this revision
SPARES_TOP_INPUTS = $(TOP_RESULTS)/6_final.odb $(SPARES_DIR)/spares.tcl
$(SPARES)/stamps/top: FORCE_SPARES $(SPARES_TOP_INPUTS)
	$(call SPARES_STAMP,top,$(SPARES_TOP_INPUTS))
$(SPARES_TOP_RESULTS)/6_1_fill.odb: $(SPARES)/stamps/top
	mkdir -p $(@D) $(SPARES_TOP_LOGS) $(SPARES_TOP)/stage
	cp $(addprefix $(TOP_RESULTS)/,1_2_yosys.sdc 1_2_yosys.v 5_route.sdc 6_1_fill.sdc) $(@D)/
	$(call spares_stage,top,$(TOP_RESULTS)/6_final.odb,$@,$(TOP_MIN_ROUTING_LAYER),$(TOP_MAX_ROUTING_LAYER),$(SPARES_TOP_LOGS)/6_0_spares.log)
spares_top_flow = $(call pnr_make,$(TOP_CONFIG),$(SPARES_TOP),fmap_top,LANE_VIEWS=$(abspath $(SPARES_LANE_VIEWS)) \
	ADDITIONAL_GDS=$(abspath $(SPARES_LANE_RESULTS))/6_final.gds SDC_FILE=$(abspath $(TOP_SDC)) $(1))
$(SPARES_TOP_RESULTS)/6_final.odb $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_TOP_RESULTS)/6_final.v &: \
		$(SPARES_TOP_RESULTS)/6_1_fill.odb $(SPARES_LANE_TOP_VIEWS)
	$(call spares_top_flow,do-6_final.sdc do-6_report)
$(SPARES_TOP_RESULTS)/6_final.gds: $(SPARES_TOP_RESULTS)/6_final.def $(SPARES_LANE_RESULTS)/6_final.gds
	$(call spares_top_flow,do-gds)
spares-top: $(SPARES_TOP_RESULTS)/6_final.gds $(SPARES_TOP_RESULTS)/6_final.v
spares-final: spares-lane spares-top

# Nets rerouted beside the tie nets, from the start and final DEFs
.PHONY: spares-rerouted
spares-rerouted: $(SPARES_LANE_RESULTS)/6_final.def $(SPARES_TOP_RESULTS)/6_final.def
	python3 $(SPARES_DIR)/rerouted.py --label fmap_lane $(LANE_RESULTS)/6_final.def $(SPARES_LANE_RESULTS)/6_final.def
	python3 $(SPARES_DIR)/rerouted.py --label fmap_top $(TOP_RESULTS)/6_final.def $(SPARES_TOP_RESULTS)/6_final.def

# Hand-off views of both levels and their check, in a folder of their own
# The check compares each SPEF with the extraction of this revision's
# sign-off runs, build/signoff/NAME_spares_full.
.PHONY: spares-handoff spares-handoff-check spares-lef-compare spares-checks
spares-handoff: spares-final
	+$(spares_make) handoff
spares-handoff-check:
	+$(spares_make) handoff-check

# The lane's LEF against the one without spares, which the top was laid out on
spares-lef-compare: $(SPARES_LANE_VIEWS)/fmap_lane.lef
	python3 $(SPARES_DIR)/lef_compare.py $(LANE_VIEWS)/fmap_lane.lef $<

# The lane's 1.6T timing views against those without spares, value by value
.PHONY: spares-views-compare
spares-views-compare: $(SPARES_LANE_TOP_VIEWS) $(addprefix $(LANE_VIEWS)/,fmap_lane_slow.lib fmap_lane_typical.lib fmap_lane_fast.lib)
	python3 $(SPARES_DIR)/liberty_compare.py $(foreach corner,slow typical fast,\
	  $(LANE_VIEWS)/fmap_lane_$(corner).lib $(SPARES_LANE_VIEWS)/fmap_lane_$(corner).lib)

# Own checks
# make checks runs again on this revision's netlists and the hand-off's
# SPEF of both levels. Every check runs even when one before it fails.
SPARES_CHECK_VARIABLES = CHECK_BUILD=$(SPARES)/checks EXCEPTION_OUT=$(SPARES)/checks/exceptions \
	CHECK_LANE_NETLIST=$(SPARES_LANE_RESULTS)/6_final.v CHECK_LANE_SPEF=$(SPARES_LANE_VIEWS)/fmap_lane_slow.spef \
	CHECK_TOP_NETLIST=$(SPARES_TOP_RESULTS)/6_final.v CHECK_TOP_SPEF=$(SPARES_TOP_VIEWS)/fmap_top_slow.spef \
	EXCEPTION_LANE_NETLIST=$(SPARES_LANE_RESULTS)/6_final.v EXCEPTION_TOP_NETLIST=$(SPARES_TOP_RESULTS)/6_final.v
spares-checks:
	+$(spares_make) -k checks $(SPARES_CHECK_VARIABLES)

-include $(SPARES_DIR)/checks.mk
