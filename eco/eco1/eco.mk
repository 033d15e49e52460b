# ECO 1 on the routed top of release 1.2: the crossbar's rotation reversed
# and the block identifier's revision

ECO1 := build/eco1
ECO1_DIR := eco/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_STAMP = scripts/stamp.sh $(ECO1)/stamps/$(1) $(2)

.PHONY: eco1-src eco1-synth FORCE_ECO1
eco1-src: $(ECO1_SRC)/patched
eco1-synth: $(ECO1)/synth/fmap_top.v

# Patched sources
# The release's RTL, bench, model and cases are copied and every patch of
# the ECO is applied to the copy.
ECO1_ORIGINALS = $(sort $(wildcard rtl/* tb/* model/* tests/cases/*))
$(ECO1)/stamps/src: FORCE_ECO1 $(ECO1_ORIGINALS) $(ECO1_PATCHES)
	$(call ECO1_STAMP,src,$(ECO1_ORIGINALS) $(ECO1_PATCHES))
$(ECO1_SRC)/patched: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# Synthesis of the patched RTL with the release's settings
ECO1_SOURCES = $(sort $(filter %.sv,$(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(TOP_SOURCES))))
ECO1_SYNTH_INPUTS = $(ECO1_SRC)/patched $(TOP_SDC) $(TOP_CONFIG) tools/synth.tcl tools/synth.mk \
	$(LANE_VIEWS)/fmap_lane_slow.lib
$(ECO1)/stamps/synth: FORCE_ECO1 $(ECO1_SYNTH_INPUTS)
	$(call ECO1_STAMP,synth,$(ECO1_SYNTH_INPUTS) $(ECO1_SOURCES))
$(ECO1)/synth/fmap_top.v: $(ECO1)/stamps/synth
	mkdir -p $(@D)
	$(call synth_command,fmap_top,$(@D),$(ECO1_SOURCES),$(TOP_SDC),$(TOP_CONFIG),\
		$(abspath $(LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB),fmap_lane,$(TOP_RESETS))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt
