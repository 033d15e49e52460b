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

.PHONY: eco1-handoff eco1-handoff-check eco1-handoff-check-bad eco1-checks eco1-checks-read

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

# Check of the hand-off
# As for the release, each SPEF must equal the sign-off's extraction of its
# corner, and every level, mode and corner is timed from the hand-off folder
# alone against the reference slacks of its resolving session. The lane's
# references and sign-off are release 1.2's, the top's are the ECO's own.
ECO1_CHECK := $(ECO1)/handoff_check
ECO1_SIGNOFF ?= $(HANDOFF_SIGNOFF)/fmap_top_eco1_full
ECO1_LANE_SIGNOFF ?= $(HANDOFF_SIGNOFF)/fmap_lane_full
ECO1_REFERENCES_fmap_lane = $(ECO1_LANE_VIEWS)
ECO1_REFERENCES_fmap_top = $(ECO1_VIEWS)
ECO1_SIGNOFF_fmap_lane = $(ECO1_LANE_SIGNOFF)
ECO1_SIGNOFF_fmap_top = $(ECO1_SIGNOFF)

# $(call eco1_check_rule,LEVEL,CORNER)
define eco1_check_rule
$(ECO1_CHECK)/$(1)/%_$(2).txt: $(ECO1_HANDOFF)/$(1)/$(1)_%_$(2).sdc $(ECO1_HANDOFF)/$(1)/$(1).v \
		$(ECO1_HANDOFF)/$(1)/$(1)_$(2).spef $(ECO1_REFERENCES_$(1))/$(1)_%_$(2)_ports.tsv \
		$(if $(filter fmap_top,$(1)),$(ECO1_LANE)/fmap_lane_%_$(2).lib $(ECO1_LANE)/fmap_lane.lef) \
		scripts/handoff_timing.tcl scripts/handoff_compare.py
	@mkdir -p $$(@D)
	@$$(call handoff_session,$(1),$$*,$(2),$(ECO1_HANDOFF)/$(1),$(ECO1_LANE),$$(abspath $$<),$$(@D)/$$*_$(2).tsv,$$(@D)/$$*_$(2).log)
	@python3 scripts/handoff_compare.py --label "$(1) $$* $(2)" --tolerance $(HANDOFF_TOLERANCE) \
	  --signoff $(ECO1_SIGNOFF_$(1))/report.json --signoff-scene $$* $(HANDOFF_SCENE_$(2)) \
	  $(ECO1_REFERENCES_$(1))/$(1)_$$*_$(2)_ports.tsv $$(@D)/$$*_$(2).tsv > $$@.part \
	  || { cat $$@.part; rm -f $$@.part; false; }
	@mv $$@.part $$@
endef

# The sign-off's SPEF is a prerequisite only where it exists, so that a
# missing one fails in the script with its name.
# $(call eco1_spef_check_rule,LEVEL,CORNER)
define eco1_spef_check_rule
$(ECO1_CHECK)/$(1)/spef_$(2).txt: $(ECO1_HANDOFF)/$(1)/$(1)_$(2).spef \
		$(wildcard $(ECO1_SIGNOFF_$(1))/parasitics/$(HANDOFF_SCENE_$(2)).spef) scripts/spef_compare.py
	@mkdir -p $$(@D)
	@python3 scripts/spef_compare.py --label "$(1) $(2)" $$< $(ECO1_SIGNOFF_$(1))/parasitics/$(HANDOFF_SCENE_$(2)).spef \
	  > $$@.part || { cat $$@.part; rm -f $$@.part; false; }
	@mv $$@.part $$@
endef

$(foreach level,fmap_lane fmap_top,$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call eco1_check_rule,$(level),$(corner)))$(eval $(call eco1_spef_check_rule,$(level),$(corner)))))
ECO1_SPEF_CHECKS := $(foreach level,fmap_lane fmap_top,$(foreach corner,$(HANDOFF_CORNERS),$(ECO1_CHECK)/$(level)/spef_$(corner).txt))
ECO1_TIMING_CHECKS := $(foreach level,fmap_lane fmap_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(ECO1_CHECK)/$(level)/$(mode)_$(corner).txt)))

eco1-handoff-check: $(ECO1_SPEF_CHECKS) $(ECO1_TIMING_CHECKS)
	@cat $^
	@! grep -q '^FAIL' $^
	@echo "hand-off check of ECO 1: $(words $(ECO1_SPEF_CHECKS)) SPEFs equal the sign-off's, and" \
	  "$(words $(ECO1_TIMING_CHECKS)) sessions agree with the committed constraints within $(HANDOFF_TOLERANCE) ps"

# Bad input
# The top's resolved 1.6T file at SS with the setup budget of trib0_valid
# alone 20 ps tighter must fail in the same session and comparison.
ECO1_BAD := $(ECO1_CHECK)/bad
$(ECO1_BAD)/shifted.sdc: $(ECO1_HANDOFF)/fmap_top/fmap_top_m1600_slow.sdc
	mkdir -p $(@D)
	awk '{ print } $$1 == "set_output_delay" && $$3 == "dsp_clk_a" && $$4 == "-max" && $$6 == "[get_ports" && $$7 == "trib*]" \
	  { printf "set_output_delay -clock dsp_clk_a -max %.3f [get_ports trib0_valid]\n", $$5 + 20; shifted++ } \
	  END { exit shifted != 1 }' $< > $@

eco1-handoff-check-bad: BAD_OUT := $(ECO1_BAD)
eco1-handoff-check-bad: $(ECO1_BAD)/shifted.sdc $(ECO1_VIEWS)/fmap_top_m1600_slow_ports.tsv
	@$(call must_fail,eco1-shifted,$(call handoff_session,fmap_top,m1600,slow,$(ECO1_HANDOFF)/fmap_top,$(ECO1_LANE),$(abspath $<),$(ECO1_BAD)/shifted.tsv,$(ECO1_BAD)/shifted_session.log) \
	  && python3 scripts/handoff_compare.py --label "fmap_top m1600 slow" --tolerance $(HANDOFF_TOLERANCE) \
	  $(ECO1_VIEWS)/fmap_top_m1600_slow_ports.tsv $(ECO1_BAD)/shifted.tsv,FAIL fmap_top m1600 slow: trib0_valid setup)

# Own checks
# make checks runs again with the ECO's top: its routed netlist, and the
# hand-off's SPEF of its DEF. Every other input is release 1.2's, and the
# lane's files are marked old (-o), so that the run reads them as they stand
# and remakes none. Every check runs even when one before it fails.
ECO1_CHECK_BUILD := $(ECO1)/checks
ECO1_CHECK_VARIABLES = CHECK_BUILD=$(ECO1_CHECK_BUILD) EXCEPTION_OUT=$(ECO1_CHECK_BUILD)/exceptions \
	CHECK_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v CHECK_TOP_SPEF=$(ECO1_VIEWS)/fmap_top_slow.spef \
	EXCEPTION_TOP_NETLIST=$(ECO1_RESULTS)/6_final.v
ECO1_RELEASE_INPUTS = $(CHECK_LANE_NETLIST) $(CHECK_LANE_SPEF) $(EXCEPTION_LANE_NETLIST) $(LANE_VIEWS)/fmap_lane_slow.lib

eco1-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k checks $(ECO1_CHECK_VARIABLES) $(addprefix -o ,$(sort $(ECO1_RELEASE_INPUTS))) || status=1; \
	$(MAKE) --no-print-directory eco1-checks-read || status=1; \
	exit $$status

# Each flat session must have read the ECO's netlist and SPEF, and no file
# of the release's top.
ECO1_FLAT_LOGS = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(ECO1_CHECK_BUILD)/final/flat/$(corner)/$(mode).log))
eco1-checks-read:
	@for log in $(ECO1_FLAT_LOGS); do \
	  test -f $$log || { echo "FAIL ECO 1 checks: $$log is missing"; exit 1; }; \
	  for file in $(ECO1_RESULTS)/6_final.v $(abspath $(ECO1_VIEWS))/fmap_top_slow.spef; do \
	    grep -qx "read $$file.*" $$log || { echo "FAIL ECO 1 checks: $$log did not read $$file"; exit 1; }; \
	  done; \
	  ! grep -E '^read .*/build/top/' $$log | sed "s|^|FAIL ECO 1 checks: $$log: |" | grep . || exit 1; \
	done
	@echo "ECO 1 checks: the $(words $(ECO1_FLAT_LOGS)) flat sessions read the ECO's netlist and SPEF"
