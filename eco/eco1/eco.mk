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
# Any make that copies the sources again writes the bench's golden vectors
# again too, so that no later bench reads the release's.
$(ECO1)/stamps/synth: FORCE_ECO1 $(ECO1_SYNTH_INPUTS) | $(ECO1_SRC)/tests/cases/fmap_golden.hex
	$(call ECO1_STAMP,synth,$(ECO1_SYNTH_INPUTS) $(ECO1_SOURCES))
$(ECO1)/synth/fmap_top.v: $(ECO1)/stamps/synth
	mkdir -p $(@D)
	$(call synth_command,fmap_top,$(@D),$(ECO1_SOURCES),$(TOP_SDC),$(TOP_CONFIG),\
		$(abspath $(LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB),fmap_lane,$(TOP_RESETS))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Netlist patch
# Both synthesized netlists are compared on random values at the registers,
# ports and macro pins, and the changed points' new cones are planned
# against the released layout's netlist.
ECO1_PLAN := $(ECO1)/plan
ECO1_PATTERNS := 4096
ECO1_PLAN_LIBS = $(TOP_WC_NLDM_LIB_FILES) $(LANE_VIEWS)/fmap_lane_slow.lib $(TOP_BANK_LIB)
ECO1_PLAN_INPUTS = $(TOP_NETLIST) $(ECO1)/synth/fmap_top.v $(TOP_RESULTS)/6_final.v $(ECO1_DIR)/netlist_patch.py
$(ECO1_PLAN)/patch.tcl $(ECO1_PLAN)/plan.tsv &: $(ECO1_PLAN_INPUTS)
	mkdir -p $(@D)
	python3 $(ECO1_DIR)/netlist_patch.py --released $(TOP_NETLIST) --patched $(ECO1)/synth/fmap_top.v \
		--final $(TOP_RESULTS)/6_final.v $(addprefix --lib ,$(ECO1_PLAN_LIBS)) --patterns $(ECO1_PATTERNS) \
		--table $(@D)/plan.tsv --tcl $(@D)/patch.tcl > $(@D)/plan.txt || { cat $(@D)/plan.txt; exit 1; }
	cat $(@D)/plan.txt

.PHONY: eco1-plan eco1-layout eco1-final
eco1-plan: $(ECO1_PLAN)/patch.tcl

# Layout ECO on release 1.2's final top database
# The ECO's folder holds the flow's results under their usual names, so
# that the flow's final report and GDS steps run on it as on the release.
ECO1_TOP := $(ECO1)/top
ECO1_RESULTS = $(call pnr_results,$(ECO1_TOP),fmap_top)
ECO1_LOGS = $(ECO1_TOP)/logs/asap7/fmap_top/base
ECO1_REPORTS := $(ECO1)/layout
eco1_flow = $(call pnr_make,$(TOP_CONFIG),$(ECO1_TOP),fmap_top,LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	SDC_FILE=$(abspath $(TOP_SDC)) $(1))
ECO1_LAYOUT_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/5_route.sdc $(ECO1_PLAN)/patch.tcl $(TOP_SDC) \
	$(ECO1_DIR)/eco.tcl flow/top/eco_buffers.tcl flow/top/fastroute.tcl flow/top/slew_repair.tcl $(COMMON_SESSION)
$(ECO1)/stamps/layout: FORCE_ECO1 $(ECO1_LAYOUT_INPUTS)
	$(call ECO1_STAMP,layout,$(ECO1_LAYOUT_INPUTS))
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1)/stamps/layout
	mkdir -p $(@D) $(ECO1_LOGS) $(ECO1_REPORTS)
	cp $(TOP_RESULTS)/1_2_yosys.sdc $(@D)/1_2_yosys.sdc
	cp $(ECO1)/synth/fmap_top.v $(@D)/1_2_yosys.v
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/5_route.sdc
	cp $(TOP_RESULTS)/5_route.sdc $(@D)/6_1_fill.sdc
	TOP_DB=$(abspath $(TOP_RESULTS))/6_final.odb TOP_DB_OUT=$(abspath $@) ECO_PATCH=$(abspath $(ECO1_PLAN))/patch.tcl \
	$(top_eco_env) TOP_REPORTS=$(abspath $(ECO1_REPORTS)) $(call pnr_script,$(ECO1_DIR)/eco.tcl) > $(ECO1_LOGS)/6_0_eco1.log 2>&1 \
	|| { tail -20 $(ECO1_LOGS)/6_0_eco1.log; exit 1; }
	grep -E '^(ECO|Slew left)' $(ECO1_LOGS)/6_0_eco1.log

# Final database, DEF, netlist and the GDS merged with the lanes'
$(ECO1_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.v &: $(ECO1_RESULTS)/6_1_fill.odb
	$(call eco1_flow,do-6_final.sdc do-6_report)
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.def $(LANE_GDS)
	$(call eco1_flow,do-gds)
eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb
eco1-final: $(ECO1_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.v

# Paths of the changed and the select registers before and after, at SS
# and FF, on the sign-off's extraction of each layout's DEF
ECO1_PATHS := $(ECO1)/paths
ECO1_DEF_before = $(TOP_RESULTS)/6_final.def
ECO1_DEF_after = $(ECO1_RESULTS)/6_final.def
ECO1_DB_before = $(TOP_RESULTS)/6_final.odb
ECO1_DB_after = $(ECO1_RESULTS)/6_final.odb
ECO1_LIBS_slow = $(TOP_SLOW_LIBS)
ECO1_LIBS_fast = $(TOP_FAST_LIBS)
.SECONDARY: $(ECO1_PATHS)/before.spef $(ECO1_PATHS)/after.spef

# $(call eco1_paths_rules,STAGE) extracts one layout and times it at each corner
define eco1_paths_rules
$(ECO1_PATHS)/$(1).spef: $(ECO1_DEF_$(1)) scripts/extract_spef.tcl
	mkdir -p $$(@D)
	$$(call top_extract,$$(abspath $$<),$$(abspath $$@),$$(@D)/$(1)_extract.log)
$(foreach corner,slow fast,$(ECO1_PATHS)/$(1)_$(corner).tsv): $(ECO1_PATHS)/$(1)_%.tsv: $(ECO1_PATHS)/$(1).spef \
		$(ECO1_PLAN)/plan.tsv $(ECO1_DIR)/paths.tcl $(COMMON_SESSION)
	FLOW_LEVEL=top TOP_DB=$$(abspath $(ECO1_DB_$(1))) TOP_SDC=$$(abspath $$(TOP_SDC)) \
	TOP_LIBS='$$(ECO1_LIBS_$$*)' TOP_FLOW_DIR=$$(abspath flow/top) ECO_SPEF=$$(abspath $$<) \
	ECO_PLAN_TABLE=$$(abspath $(ECO1_PLAN))/plan.tsv ECO_PATHS_OUT=$$(abspath $$@) \
	$$(call pnr_script,$(ECO1_DIR)/paths.tcl) > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); rm -f $$@; exit 1; }
endef
$(eval $(call eco1_paths_rules,before))
$(eval $(call eco1_paths_rules,after))

.PHONY: eco1-paths
eco1-paths: $(foreach stage,before after,$(foreach corner,slow fast,$(ECO1_PATHS)/$(stage)_$(corner).tsv))
	python3 $(ECO1_DIR)/paths_table.py $(foreach corner,slow fast,--corner $(corner) $(ECO1_PATHS)/before_$(corner).tsv \
		$(ECO1_PATHS)/after_$(corner).tsv)

# Bad inputs of the ECO's own checks, each of which must fail with its own
# message: a patched netlist that equals the released one in function, and
# a path table with a short hold path
ECO1_BAD := $(ECO1)/bad
ECO1_BAD_LIBS = $(filter %SIMPLE_RVT_SS_nldm_211120.lib.gz %INVBUF_RVT_SS_nldm_220122.lib.gz \
	%SEQ_RVT_SS_nldm_220123.lib,$(TOP_WC_NLDM_LIB_FILES))
.PHONY: eco1-checks-bad
eco1-checks-bad:
	mkdir -p $(ECO1_BAD)
	! python3 $(ECO1_DIR)/netlist_patch.py --released $(ECO1_DIR)/tests/released.v --patched $(ECO1_DIR)/tests/patched.v \
		--final $(ECO1_DIR)/tests/released.v $(addprefix --lib ,$(ECO1_BAD_LIBS)) \
		--table $(ECO1_BAD)/plan.tsv --tcl $(ECO1_BAD)/patch.tcl > $(ECO1_BAD)/patch.log
	grep -q 'FAIL netlist patch: no compare point changed' $(ECO1_BAD)/patch.log
	sed 's/-3\.50/3.50/' $(ECO1_DIR)/tests/paths_short.tsv > $(ECO1_BAD)/paths_before.tsv
	! python3 $(ECO1_DIR)/paths_table.py --corner fast $(ECO1_BAD)/paths_before.tsv \
		$(ECO1_DIR)/tests/paths_short.tsv > $(ECO1_BAD)/paths.log
	grep -q 'FAIL ECO paths: 1 paths after the ECO are short' $(ECO1_BAD)/paths.log
	@echo "eco1-checks-bad: both bad inputs fail"

# Picture of the ECO on the routed top
doc/images/eco1_routed.png: $(ECO1_RESULTS)/6_final.def $(ECO1_DIR)/picture.tcl
	LEF_FILES='$(TOP_LEFS)' DEF_FILE=$(abspath $<) ECO_CHANGES=$(abspath $(ECO1_REPORTS))/changes.txt \
	IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(ECO1_DIR)/picture.tcl > $(ECO1_REPORTS)/picture.log 2>&1 || { tail -20 $(ECO1_REPORTS)/picture.log; exit 1; }

# Bench of the patched sources, and the hand-off views and own checks of
# the ECO's layout
include $(ECO1_DIR)/bench.mk
include $(ECO1_DIR)/views.mk
