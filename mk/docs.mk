# Pictures and figures for the documents

DOCS_BUILD ?= build/docs

.PHONY: picture-overview power-figures
picture-overview: doc/images/top_overview.png

# Overview of the routed top
# Each cell is drawn in the colour of its unit and the wires are left out,
# so the lanes, banks, slices and hub stand apart at README size.
doc/images/top_overview.png: $(TOP_RESULTS)/6_final.def flow/top/picture_overview.tcl flow/top/picture_overview.py
	mkdir -p $(DOCS_BUILD)
	LEF_FILES='$(TOP_LEFS)' DEF_FILE=$(abspath $<) BOX_FILE=$(abspath $(DOCS_BUILD))/top_overview.tsv \
	openroad -no_init -exit flow/top/picture_overview.tcl > $(DOCS_BUILD)/top_overview.log 2>&1 \
	  || { tail -5 $(DOCS_BUILD)/top_overview.log; false; }
	grep -E '^Unit' $(DOCS_BUILD)/top_overview.log
	python3 flow/top/picture_overview.py $(DOCS_BUILD)/top_overview.tsv $@

# Power at TT, by level and by clock
# 1.6T comes from the power check of each level's last whole sign-off, which
# runs the sustained workload. 800G comes from a run of that check alone on
# the bench's 800G test, for which a configuration is written here. The
# sign-off counts a lane at its own run's 1.6T figure whatever the workload,
# so the block's totals are summed here from the instances of each run.
POWER_BUILD ?= $(DOCS_BUILD)/power
POWER_TOP_RUN ?= build/signoff/fmap_top_full
POWER_LANE_RUN ?= build/signoff/fmap_lane_full
POWER_THREADS ?= 4
POWER_BANK_MW := 3.0
POWER_LIBS = $(call flow_var,$(TOP_CONFIG),TC_NLDM_LIB_FILES) $(TOP_BANK_LIB)

$(POWER_BUILD)/fmap_%_m800.toml: signoff/fmap_%.toml
	mkdir -p $(@D)
	printf 'include = "$<"\n\n[power]\nworkload = "test=m800"\nmode = "m800"\n' > $@

$(POWER_BUILD)/top_m800/report.json: $(TOP_RESULTS)/6_final.def
$(POWER_BUILD)/lane_m800/report.json: $(LANE_RESULTS)/6_final.def
$(POWER_BUILD)/%_m800/report.json: $(POWER_BUILD)/fmap_%_m800.toml
	signoff run $< --only power --out $(@D) -j $(POWER_THREADS) > $(@D).log 2>&1 \
	  || { tail -20 $(@D).log; false; }

# Clock of each cell, in the mode of the figures
$(POWER_BUILD)/clocks/top_%.tsv: $(TOP_RESULTS)/6_final.v constraints/fmap_top_%.sdc scripts/clock_domains.tcl
	mkdir -p $(@D)
	DOMAIN_NETLIST=$(abspath $<) DOMAIN_TOP=fmap_top DOMAIN_SDC=$(abspath constraints/fmap_top_$*.sdc) \
	DOMAIN_LIBS='$(POWER_LIBS) $(abspath $(LANE_VIEWS))/fmap_lane_typical.lib' DOMAIN_OUT=$(abspath $@) \
	$(call check_timer,scripts/clock_domains.tcl) > $@.log 2>&1 || { tail -5 $@.log; false; }
$(POWER_BUILD)/clocks/lane_%.tsv: $(LANE_RESULTS)/6_final.v constraints/fmap_lane_%.sdc scripts/clock_domains.tcl
	mkdir -p $(@D)
	DOMAIN_NETLIST=$(abspath $<) DOMAIN_TOP=fmap_lane DOMAIN_SDC=$(abspath constraints/fmap_lane_$*.sdc) \
	DOMAIN_LIBS='$(POWER_LIBS)' DOMAIN_OUT=$(abspath $@) \
	$(call check_timer,scripts/clock_domains.tcl) > $@.log 2>&1 || { tail -5 $@.log; false; }

POWER_INPUTS = $(POWER_TOP_RUN)/report.json $(POWER_LANE_RUN)/report.json \
	$(POWER_BUILD)/top_m800/report.json $(POWER_BUILD)/lane_m800/report.json \
	$(foreach level,top lane,$(foreach mode,m1600 m800,$(POWER_BUILD)/clocks/$(level)_$(mode).tsv))
$(POWER_BUILD)/power.rst: $(POWER_INPUTS) scripts/power_figures.py
	python3 scripts/power_figures.py --bank-mw $(POWER_BANK_MW) \
	  --mode m1600 $(POWER_TOP_RUN) $(POWER_LANE_RUN) $(POWER_BUILD)/clocks/top_m1600.tsv $(POWER_BUILD)/clocks/lane_m1600.tsv \
	  --mode m800 $(POWER_BUILD)/top_m800 $(POWER_BUILD)/lane_m800 $(POWER_BUILD)/clocks/top_m800.tsv $(POWER_BUILD)/clocks/lane_m800.tsv \
	  > $@.tmp || { cat $@.tmp; rm -f $@.tmp; false; }
	mv $@.tmp $@

power-figures: $(POWER_BUILD)/power.rst
	cat $<
