# Hand-off views of both levels, gathered in one folder

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := m1600 m800 shift

# $(call handoff_files,LEVEL) lists one level's files in the hand-off folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib $(1)_$(mode)_$(corner).sdc)))
HANDOFF_FILES = $(call handoff_files,fmap_lane) $(call handoff_files,fmap_top)

# Clocks from which each mode's Liberty views must hold arcs
HANDOFF_CLOCKS_fmap_lane_m1600 := lane_clk fec_clk ring_clk
HANDOFF_CLOCKS_fmap_lane_m800 := lane_clk fec_clk ring_clk
HANDOFF_CLOCKS_fmap_lane_shift := lane_clk fec_clk ring_clk
HANDOFF_CLOCKS_fmap_top_m1600 := dsp_clk_a fec_clk ring_clk
HANDOFF_CLOCKS_fmap_top_m800 := dsp_clk_b fec_clk ring_clk
HANDOFF_CLOCKS_fmap_top_shift := scan_clk

# $(call handoff_arcs,LEVEL,MODE) counts the arcs of a mode's views by clock
handoff_arcs = python3 scripts/liberty_arcs.py $(addprefix --require ,$(HANDOFF_CLOCKS_$(1)_$(2))) \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(corner).lib)

.PHONY: handoff
handoff: handoff-lane handoff-top $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "FAIL hand-off: $$file is missing or empty"; exit 1; }; \
	done
	@for file in $(HANDOFF_DIR)/fmap_lane/* $(HANDOFF_DIR)/fmap_top/*; do \
	  case " $(HANDOFF_FILES) " in *" $$file "*) ;; *) rm $$file; echo "removed $$file, no longer a hand-off view";; esac; \
	done
	@$(foreach level,fmap_lane fmap_top,$(foreach mode,$(HANDOFF_MODES),$(call handoff_arcs,$(level),$(mode)) &&)) true
	@echo "hand-off views of both levels in $(HANDOFF_DIR): $(words $(HANDOFF_FILES)) files"

# Cell libraries of each level at each corner, and its LEFs, which the
# extraction reads with the DEF and the timer needs to link the netlist. The
# top reads the lane as a macro, with the lane's LEF and its Liberty view of
# the same mode and corner.
HANDOFF_LIBS_fmap_lane_slow = $(LANE_SLOW_LIB_FILES)
HANDOFF_LIBS_fmap_lane_fast = $(LANE_FAST_LIB_FILES)
HANDOFF_LIBS_fmap_lane_typical = $(call flow_var,$(LANE_CONFIG),TC_NLDM_LIB_FILES)
HANDOFF_LIBS_fmap_top_slow = $(TOP_WC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
HANDOFF_LIBS_fmap_top_fast = $(TOP_BC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
HANDOFF_LIBS_fmap_top_typical = $(call flow_var,$(TOP_CONFIG),TC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
HANDOFF_LEFS_fmap_lane = $(LANE_TECH_LEF) $(LANE_SC_LEF) $(LANE_ADDITIONAL_LEFS)
HANDOFF_LEFS_fmap_top = $(filter-out %/fmap_lane.lef,$(TOP_LEFS))

# SPEF of the final layout
# OpenROAD extracts each level's routed DEF as the sign-off does
# (scripts/extract_spef.tcl), so the views of every mode, the resolved
# constraints and the parent all read the sign-off's parasitics.
HANDOFF_THREADS ?= 4
HANDOFF_EXTRACT = openroad -no_splash -no_init -threads $(HANDOFF_THREADS) -exit scripts/extract_spef.tcl

# $(call handoff_spef_rule,LEVEL,FOLDER,DEF,LEFS) writes one extraction as
# the SPEF of every corner
define handoff_spef_rule
$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).spef) &: $(3) $(4) scripts/extract_spef.tcl
	mkdir -p $(2)
	SPEF_LEFS='$(4)' SPEF_DEF=$(abspath $(3)) \
	SPEF_FILES='$(foreach corner,$(HANDOFF_CORNERS),$(abspath $(2))/$(1)_$(corner).spef)' \
	$(HANDOFF_EXTRACT) > $(2)/extract.log 2>&1 || { tail -5 $(2)/extract.log; false; }
	grep -E '^extracted' $(2)/extract.log
endef
$(eval $(call handoff_spef_rule,fmap_lane,$(LANE_VIEWS),$(LANE_VIEW_RESULTS)/6_final.def,$(HANDOFF_LEFS_fmap_lane)))
$(eval $(call handoff_spef_rule,fmap_top,$(TOP_VIEWS),$(TOP_VIEW_RESULTS)/6_final.def,\
	$(HANDOFF_LEFS_fmap_top) $(abspath $(LANE_VIEWS))/fmap_lane.lef))

# Copies under the level's name
# The top's GDS has the lanes' layout merged in.
$(HANDOFF_DIR)/fmap_lane/fmap_lane.gds: $(LANE_VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_top/fmap_top.gds: $(TOP_VIEW_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_lane/%: $(LANE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_top/%: $(TOP_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# Constraints that stand alone
# Each mode's SDC counts the port budgets from the clocks' mean arrival at the
# registers, with a procedure of the sign-off command that the parent's tools
# lack. A session on the final netlist with the SPEF of each corner reads the
# file as the sign-off does and keeps the port slacks as the reference. It
# then writes the file again with every port delay a number against its
# clock's edge at the port, for that corner.
# These sessions run in OpenROAD, whose timer the sign-off uses. The
# place-and-route tool's timer takes another register near the mean, and
# counts an output delay from the early arrival of its reference pin with
# pessimism removal, which put the top's tributary outputs 30 ps away from
# the sign-off's setup slack.
HANDOFF_TIMER = openroad -threads $(HANDOFF_THREADS) -no_init -exit scripts/handoff_timing.tcl

# $(call handoff_session,LEVEL,MODE,CORNER,FOLDER,LANE_FOLDER,SDC,SLACKS,LOG)
# times a level from the netlist and SPEF in FOLDER, the top with the lane's
# views in LANE_FOLDER
handoff_session = HANDOFF_DESIGN=$(1) HANDOFF_CORNER=$(3) \
	HANDOFF_NETLIST=$(abspath $(4))/$(1).v HANDOFF_SPEF=$(abspath $(4))/$(1)_$(3).spef \
	HANDOFF_LEFS='$(HANDOFF_LEFS_$(1)) $(if $(filter fmap_top,$(1)),$(abspath $(5))/fmap_lane.lef)' \
	HANDOFF_LIBS='$(HANDOFF_LIBS_$(1)_$(3)) $(if $(filter fmap_top,$(1)),$(abspath $(5))/fmap_lane_$(2)_$(3).lib)' \
	HANDOFF_SDC=$(6) HANDOFF_SLACKS=$(abspath $(7)) $(HANDOFF_TIMER) > $(8) 2>&1 || { tail -5 $(8); false; }

# $(call handoff_resolve_rule,LEVEL,FOLDER,CORNER) writes a level's resolved
# constraints and reference slacks of every mode at one corner
define handoff_resolve_rule
$(2)/$(1)_%_$(3).sdc $(2)/$(1)_%_$(3)_ports.tsv: constraints/$(1)_%.sdc $(2)/$(1).v $(2)/$(1)_$(3).spef \
		$(if $(filter fmap_top,$(1)),$(LANE_VIEWS)/fmap_lane_%_$(3).lib $(LANE_VIEWS)/fmap_lane.lef) scripts/handoff_timing.tcl
	HANDOFF_RESOLVED=$$(abspath $(2))/$(1)_$$*_$(3).sdc \
	$$(call handoff_session,$(1),$$*,$(3),$(2),$(LANE_VIEWS),$$<,$(2)/$(1)_$$*_$(3)_ports.tsv,$(2)/$(1)_$$*_$(3)_sdc.log)
	grep -E '^resolved' $(2)/$(1)_$$*_$(3)_sdc.log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_resolve_rule,fmap_lane,$(LANE_VIEWS),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_resolve_rule,fmap_top,$(TOP_VIEWS),$(corner))))

# $(call handoff_resolved,LEVEL,FOLDER,SUFFIX) lists a level's resolved files
handoff_resolved = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(mode)_$(corner)$(3)))
handoff-lane: $(call handoff_resolved,fmap_lane,$(LANE_VIEWS),.sdc)
handoff-top: $(call handoff_resolved,fmap_top,$(TOP_VIEWS),.sdc)
.SECONDARY: $(foreach suffix,.sdc _ports.tsv,$(call handoff_resolved,fmap_lane,$(LANE_VIEWS),$(suffix)) \
	$(call handoff_resolved,fmap_top,$(TOP_VIEWS),$(suffix)))

# Check of the resolved constraints
# A fresh session reads the hand-off folder alone: the level's netlist, the
# SPEF of the corner and the resolved file, with the kit's cell libraries and
# LEFs, and for the top the lane's LEF and views. Each port's setup and hold
# slack must agree with the reference, and the sign-off's own output slacks
# are printed beside it.
# The resolved delays carry 0.001 ps and both sessions use one timer, so they
# agree to well under 0.01 ps. 1 ps leaves room for the timer's rounding and
# still fails any budget that moved by more.
HANDOFF_CHECK ?= build/handoff_check
HANDOFF_TOLERANCE := 1
HANDOFF_SIGNOFF ?= build/signoff
# Each level's whole sign-off run is NAME$(HANDOFF_RUN) in that folder.
HANDOFF_RUN ?= _full
HANDOFF_SCENE_slow := SS
HANDOFF_SCENE_typical := TT
HANDOFF_SCENE_fast := FF

# $(call handoff_compare,LEVEL,MODE,CORNER,REFERENCE,SLACKS)
handoff_compare = python3 scripts/handoff_compare.py --label "$(1) $(2) $(3)" --tolerance $(HANDOFF_TOLERANCE) \
	--signoff $(HANDOFF_SIGNOFF)/$(1)$(HANDOFF_RUN)/report.json --signoff-scene $(2) $(HANDOFF_SCENE_$(3)) $(4) $(5)

# $(call handoff_check_rule,LEVEL,FOLDER,CORNER) checks a level's resolved
# constraints of every mode at one corner
define handoff_check_rule
$(HANDOFF_CHECK)/$(1)/%_$(3).txt: $(HANDOFF_DIR)/$(1)/$(1)_%_$(3).sdc $(HANDOFF_DIR)/$(1)/$(1).v \
		$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(2)/$(1)_%_$(3)_ports.tsv \
		$(if $(filter fmap_top,$(1)),$(HANDOFF_DIR)/fmap_lane/fmap_lane_%_$(3).lib $(HANDOFF_DIR)/fmap_lane/fmap_lane.lef) \
		scripts/handoff_timing.tcl scripts/handoff_compare.py
	@mkdir -p $$(@D)
	@$$(call handoff_session,$(1),$$*,$(3),$(HANDOFF_DIR)/$(1),$(HANDOFF_DIR)/fmap_lane,$$(abspath $$<),$$(@D)/$$*_$(3).tsv,$$(@D)/$$*_$(3).log)
	@$$(call handoff_compare,$(1),$$*,$(3),$(2)/$(1)_$$*_$(3)_ports.tsv,$$(@D)/$$*_$(3).tsv) > $$@.part \
	  || { cat $$@.part; rm -f $$@.part; false; }
	@mv $$@.part $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_rule,fmap_lane,$(LANE_VIEWS),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_rule,fmap_top,$(TOP_VIEWS),$(corner))))

HANDOFF_CHECKS := $(foreach level,fmap_lane fmap_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_CHECK)/$(level)/$(mode)_$(corner).txt)))

# Check of the SPEF
# Each level's SPEF must equal the sign-off's own extraction of the corner,
# apart from the date in its header. The sign-off's file is a prerequisite
# only where it exists, so that a missing one fails in the script with its
# name.
handoff_signoff_spef = $(HANDOFF_SIGNOFF)/$(1)$(HANDOFF_RUN)/parasitics/$(HANDOFF_SCENE_$(2)).spef
define handoff_spef_check_rule
$(HANDOFF_CHECK)/$(1)/spef_$(2).txt: $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef $(wildcard $(call handoff_signoff_spef,$(1),$(2))) \
		scripts/spef_compare.py
	@mkdir -p $$(@D)
	@python3 scripts/spef_compare.py --label "$(1) $(2)" $$< $(call handoff_signoff_spef,$(1),$(2)) > $$@.part \
	  || { cat $$@.part; rm -f $$@.part; false; }
	@mv $$@.part $$@
endef
$(foreach level,fmap_lane fmap_top,$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_spef_check_rule,$(level),$(corner)))))
HANDOFF_SPEF_CHECKS := $(foreach level,fmap_lane fmap_top,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(level)/spef_$(corner).txt))

.PHONY: handoff-check handoff-check-bad
handoff-check: $(HANDOFF_SPEF_CHECKS) $(HANDOFF_CHECKS)
	@cat $^
	@! grep -q '^FAIL' $^
	@echo "hand-off check: $(words $(HANDOFF_SPEF_CHECKS)) SPEFs equal the sign-off's, and" \
	  "$(words $(HANDOFF_CHECKS)) sessions agree with the committed constraints within $(HANDOFF_TOLERANCE) ps"

# Bad inputs, each of which must fail with its own message
# They reuse the lane's 1.6T session and its SPEF at SS.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad
$(HANDOFF_BAD)/shifted.sdc: $(HANDOFF_DIR)/fmap_lane/fmap_lane_m1600_slow.sdc tests/cases/handoff_shifted.awk
	mkdir -p $(@D)
	awk -f tests/cases/handoff_shifted.awk $< > $@

# The same file with a command that the timer does not know
$(HANDOFF_BAD)/broken.sdc: $(HANDOFF_DIR)/fmap_lane/fmap_lane_m1600_slow.sdc
	mkdir -p $(@D)
	{ cat $<; echo 'set_input_budget -clock fec_clk 600 [get_ports in_valid]'; } > $@

# The lane's slack table with a setup slack that is no number
$(HANDOFF_BAD)/unparsed.tsv: $(HANDOFF_CHECK)/fmap_lane/m1600_slow.txt
	mkdir -p $(@D)
	awk 'BEGIN { FS = OFS = "\t" } NR == 3 { $$3 = "n.a." } { print }' $(HANDOFF_CHECK)/fmap_lane/m1600_slow.tsv > $@
	! cmp -s $(HANDOFF_CHECK)/fmap_lane/m1600_slow.tsv $@

# The lane's SPEF at SS with its first resistor 1 ohm larger
$(HANDOFF_BAD)/resistor.spef: $(HANDOFF_DIR)/fmap_lane/fmap_lane_slow.spef
	mkdir -p $(@D)
	awk 'changed == 1 { $$4 += 1; changed = 2 } /^\*RES/ && !changed { changed = 1 } { print }' $< > $@
	! cmp -s $< $@

# $(call handoff_bad_session,SDC,NAME) times the lane's 1.6T view at SS with
# another SDC, and compares it with the reference
handoff_bad_session = $(call handoff_session,fmap_lane,m1600,slow,$(HANDOFF_DIR)/fmap_lane,,$(abspath $(1)),$(HANDOFF_BAD)/$(2).tsv,$(HANDOFF_BAD)/$(2)_session.log) \
	&& $(call handoff_compare,fmap_lane,m1600,slow,$(LANE_VIEWS)/fmap_lane_m1600_slow_ports.tsv,$(HANDOFF_BAD)/$(2).tsv)

handoff-check-bad: BAD_OUT := $(HANDOFF_BAD)
handoff-check-bad: $(HANDOFF_BAD)/shifted.sdc $(HANDOFF_BAD)/broken.sdc $(HANDOFF_BAD)/unparsed.tsv $(HANDOFF_BAD)/resistor.spef
	@$(call must_fail,handoff-shifted,$(call handoff_bad_session,$(HANDOFF_BAD)/shifted.sdc,shifted),FAIL fmap_lane m1600 slow: in_valid setup)
	@$(call must_fail,handoff-missing,$(call handoff_bad_session,$(HANDOFF_BAD)/missing.sdc,missing),FAIL hand-off timing: .*missing.sdc is missing)
	@$(call must_fail,handoff-broken,$(call handoff_bad_session,$(HANDOFF_BAD)/broken.sdc,broken),invalid command name "set_input_budget")
	@$(call must_fail,handoff-unparsed,$(call handoff_compare,fmap_lane,m1600,slow,$(LANE_VIEWS)/fmap_lane_m1600_slow_ports.tsv,$(HANDOFF_BAD)/unparsed.tsv),FAIL hand-off check: cannot read line 3 of)
	@$(call must_fail,handoff-spef-changed,python3 scripts/spef_compare.py --label "fmap_lane slow" $(HANDOFF_BAD)/resistor.spef \
	  $(call handoff_signoff_spef,fmap_lane,slow),FAIL hand-off SPEF: fmap_lane slow: line [0-9]* of .*resistor.spef differs)
	@$(call must_fail,handoff-spef-missing,python3 scripts/spef_compare.py --label "fmap_lane slow" \
	  $(HANDOFF_DIR)/fmap_lane/fmap_lane_slow.spef $(HANDOFF_BAD)/missing.spef,FAIL hand-off SPEF: .*missing.spef: No such file)
