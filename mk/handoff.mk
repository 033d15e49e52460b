# Hand-off views of both levels, gathered in one folder

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := m1600 m800 shift

# $(call handoff_files,LEVEL) lists one level's files in the hand-off folder
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).lib)))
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

# SPEF of the final layout
# The views step of each level writes the SPEF of a corner in the same session
# as its Liberty view, so the Liberty rule makes it.
$(LANE_VIEWS)/fmap_lane_%.spef: $(LANE_VIEWS)/fmap_lane_%.lib
	@test -s $@ || { echo "FAIL hand-off: $@ is missing beside $<"; false; }
$(TOP_VIEWS)/fmap_top_%.spef: $(TOP_VIEWS)/fmap_top_%.lib
	@test -s $@ || { echo "FAIL hand-off: $@ is missing beside $<"; false; }

# Copies under the level's name
# The top's GDS has the lanes' layout merged in.
$(HANDOFF_DIR)/fmap_lane/fmap_lane.gds: $(LANE_GDS)
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_top/fmap_top.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_lane/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_top/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_lane/%: $(LANE_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@
$(HANDOFF_DIR)/fmap_top/%: $(TOP_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@
