# Hand-off views and own checks of the ECO's layout

# The ECO's routed top stands as the release's does, under build/eco1. Files
# of the release that these rules read (the lane's hand-off, views and
# routed netlist) are named by their absolute path, which no rule of the
# release matches, so that no target here can remake the release.
ECO1_RESULTS = $(call pnr_results,$(ECO1)/top,fmap_top)
ECO1_VIEWS := $(ECO1)/top/views
ECO1_HANDOFF := $(ECO1)/handoff
ECO1_LANE := $(ECO1_HANDOFF)/fmap_lane
ECO1_LANE_HANDOFF ?= $(abspath $(HANDOFF_DIR))/fmap_lane
ECO1_LANE_VIEWS ?= $(abspath $(LANE_VIEWS))

.PHONY: eco1-handoff

# Lane
# The lane is release 1.2's, and its hand-off files are copied unchanged.
# The copy is refused unless the netlist and GDS are the lane's routed ones
# and the LEF is the one that the ECO's layout read, so that a hand-off
# folder left from an older layout is never passed on.
ECO1_LANE_NAMES = $(notdir $(call handoff_files,fmap_lane))
ECO1_LANE_FILES = $(addprefix $(ECO1_LANE)/,$(ECO1_LANE_NAMES))
ECO1_LANE_ORIGINALS := fmap_lane.v:$(LANE_RESULTS)/6_final.v fmap_lane.gds:$(LANE_GDS) \
	fmap_lane.lef:$(ECO1_LANE_VIEWS)/fmap_lane.lef

$(ECO1_LANE_FILES) &: $(addprefix $(ECO1_LANE_HANDOFF)/,$(ECO1_LANE_NAMES))
	@for pair in $(ECO1_LANE_ORIGINALS); do \
	  cmp -s $(ECO1_LANE_HANDOFF)/$${pair%%:*} $${pair#*:} \
	  || { echo "FAIL ECO 1 hand-off: $(ECO1_LANE_HANDOFF)/$${pair%%:*} differs from $${pair#*:}"; exit 1; }; \
	done
	mkdir -p $(ECO1_LANE)
	cp $^ $(ECO1_LANE)/

# Top: LEF, netlist and SPEF
# The view script writes the LEF in its slow session, with a 1.6T Liberty
# view and the router's extraction beside it, which the hand-off leaves out.
$(ECO1_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
$(ECO1_VIEWS)/fmap_top.lef $(ECO1_VIEWS)/fmap_top_slow.lib &: $(ECO1_RESULTS)/6_final.odb $(ECO1_VIEWS)/views.sdc \
		$(COMMON_SESSION) flow/common/views.tcl
	FLOW_LEVEL=top TOP_DB=$(ECO1_RESULTS)/6_final.odb TOP_SDC=$(abspath $(ECO1_VIEWS))/views.sdc \
	TOP_VIEWS=$(abspath $(ECO1_VIEWS)) TOP_CORNER=slow TOP_LIBS='$(TOP_WC_NLDM_LIB_FILES) $(ECO1_LANE_VIEWS)/fmap_lane_slow.lib $(TOP_BANK_LIB)' \
	$(call pnr_script,flow/common/views.tcl) > $(ECO1_VIEWS)/slow.log 2>&1 || { tail -20 $(ECO1_VIEWS)/slow.log; false; }

$(ECO1_VIEWS)/fmap_top.v: $(ECO1_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(eval $(call handoff_spef_rule,fmap_top,$(ECO1_VIEWS),$(ECO1_RESULTS)/6_final.def,\
	$(HANDOFF_LEFS_fmap_top) $(ECO1_LANE_VIEWS)/fmap_lane.lef))

# Top: Liberty views of every mode
# Each mode and corner has a session of its own, with the lane's view of the
# same mode and corner from the lane's hand-off files above.
ECO1_CELL_LIBS_slow = $(TOP_WC_NLDM_LIB_FILES)
ECO1_CELL_LIBS_fast = $(TOP_BC_NLDM_LIB_FILES)
ECO1_CELL_LIBS_typical = $(call flow_var,$(TOP_CONFIG),TC_NLDM_LIB_FILES)

$(ECO1_VIEWS)/views_%.sdc: constraints/fmap_top_%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# $(call eco1_mode_view_rule,CORNER)
define eco1_mode_view_rule
$(ECO1_VIEWS)/fmap_top_%_$(1).lib: $(ECO1_VIEWS)/views_%.sdc $(ECO1_VIEWS)/fmap_top_$(1).spef $(ECO1_LANE)/fmap_lane_%_$(1).lib \
		$(ECO1_RESULTS)/6_final.odb $(COMMON_SESSION) flow/common/mode_views.tcl
	FLOW_LEVEL=top TOP_DB=$(ECO1_RESULTS)/6_final.odb TOP_SDC=$(abspath $(ECO1_VIEWS))/views_$$*.sdc \
	TOP_VIEWS=$(abspath $(ECO1_VIEWS)) TOP_MODE=$$* TOP_CORNER=$(1) \
	TOP_LIBS='$$(ECO1_CELL_LIBS_$(1)) $(abspath $(ECO1_LANE))/fmap_lane_$$*_$(1).lib $(TOP_BANK_LIB)' \
	TOP_SPEF=$(abspath $(ECO1_VIEWS))/fmap_top_$(1).spef \
	$$(call pnr_script,flow/common/mode_views.tcl) > $(ECO1_VIEWS)/$$*_$(1).log 2>&1 \
	|| { tail -20 $(ECO1_VIEWS)/$$*_$(1).log; false; }
endef

# Top: resolved constraints
# $(call eco1_resolve_rule,CORNER)
define eco1_resolve_rule
$(ECO1_VIEWS)/fmap_top_%_$(1).sdc $(ECO1_VIEWS)/fmap_top_%_$(1)_ports.tsv: constraints/fmap_top_%.sdc $(ECO1_VIEWS)/fmap_top.v \
		$(ECO1_VIEWS)/fmap_top_$(1).spef $(ECO1_LANE)/fmap_lane_%_$(1).lib $(ECO1_LANE)/fmap_lane.lef scripts/handoff_timing.tcl
	HANDOFF_RESOLVED=$(abspath $(ECO1_VIEWS))/fmap_top_$$*_$(1).sdc \
	$$(call handoff_session,fmap_top,$$*,$(1),$(ECO1_VIEWS),$(ECO1_LANE),$$<,$(ECO1_VIEWS)/fmap_top_$$*_$(1)_ports.tsv,$(ECO1_VIEWS)/fmap_top_$$*_$(1)_sdc.log)
	grep -E '^resolved' $(ECO1_VIEWS)/fmap_top_$$*_$(1)_sdc.log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco1_mode_view_rule,$(corner)))$(eval $(call eco1_resolve_rule,$(corner))))
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(ECO1_VIEWS)/views_$(mode).sdc \
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach suffix,.lib .sdc _ports.tsv,$(ECO1_VIEWS)/fmap_top_$(mode)_$(corner)$(suffix))))

# Hand-off folder
ECO1_TOP_FILES = $(patsubst $(HANDOFF_DIR)/%,$(ECO1_HANDOFF)/%,$(call handoff_files,fmap_top))
ECO1_HANDOFF_FILES = $(ECO1_LANE_FILES) $(ECO1_TOP_FILES)

$(ECO1_HANDOFF)/fmap_top/fmap_top.gds: $(ECO1_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(ECO1_HANDOFF)/fmap_top/%: $(ECO1_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# $(call eco1_arcs,LEVEL,MODE) counts the arcs of a mode's views by clock
eco1_arcs = python3 scripts/liberty_arcs.py $(addprefix --require ,$(HANDOFF_CLOCKS_$(1)_$(2))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/$(1)/$(1)_$(2)_$(corner).lib)

eco1-handoff: $(ECO1_HANDOFF_FILES)
	@for file in $(ECO1_HANDOFF_FILES); do \
	  test -s $$file || { echo "FAIL ECO 1 hand-off: $$file is missing or empty"; exit 1; }; \
	done
	@for file in $(ECO1_HANDOFF)/fmap_lane/* $(ECO1_HANDOFF)/fmap_top/*; do \
	  case " $(ECO1_HANDOFF_FILES) " in *" $$file "*) ;; *) rm $$file; echo "removed $$file, no longer a hand-off view";; esac; \
	done
	@$(foreach level,fmap_lane fmap_top,$(foreach mode,$(HANDOFF_MODES),$(call eco1_arcs,$(level),$(mode)) &&)) true
	@echo "hand-off views of ECO 1 in $(ECO1_HANDOFF): $(words $(ECO1_HANDOFF_FILES)) files," \
	  "the lane's copied from $(ECO1_LANE_HANDOFF)"
