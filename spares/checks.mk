# Own checks, report and pictures of the spare cells on both routed levels

SPARES ?= build/spares
SPARES_LANE_RESULTS ?= $(call pnr_results,$(SPARES)/lane,fmap_lane)
SPARES_TOP_RESULTS ?= $(call pnr_results,$(SPARES)/top,fmap_top)
SPARES_LANE_VIEWS ?= $(SPARES)/lane/views
# Bounds on the distance from a register to the nearest spare of each
# function (doc/floorplan.rst, "Spare cells")
SPARE_BOUND_LANE_UM := 40
SPARE_BOUND_TOP_UM := 60
SPARE_BOUND_TOP_CHANNELS_UM := 230
SPARE_DUMP_FILES := spares.tsv clock_sinks.tsv registers.tsv

# Timing session of each level, at the slow corner in 1.6T mode
# The top reads the lane with spares as its macro.
SPARE_RESULTS_lane = $(SPARES_LANE_RESULTS)
SPARE_RESULTS_top = $(SPARES_TOP_RESULTS)
SPARE_SDC_lane := constraints/fmap_lane_m1600.sdc
SPARE_SDC_top := constraints/fmap_top_m1600.sdc
SPARE_LIBS_lane = $(LANE_SLOW_LIB_FILES)
SPARE_LIBS_top = $(TOP_WC_NLDM_LIB_FILES) $(abspath $(SPARES_LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB)
SPARE_LEFS_lane = $(LANE_TECH_LEF) $(LANE_SC_LEF) $(LANE_ADDITIONAL_LEFS)
SPARE_LEFS_top = $(filter-out %/fmap_lane.lef,$(TOP_LEFS)) $(abspath $(SPARES_LANE_VIEWS))/fmap_lane.lef
SPARE_RESOLUTION_lane := 0.12
# At 0.3 um a pixel the viewer leaves out the top's standard cells but still
# draws the highlighted ones, so the spares stand out between the macros and
# the file stays small.
SPARE_RESOLUTION_top := 0.3

spare_check_dir = $(SPARES)/$(1)/check
spare_dump = $(addprefix $(call spare_check_dir,$(1))/,$(SPARE_DUMP_FILES))

# $(call spare_dump_rule,LEVEL,PREFIX) reads one level's final database
define spare_dump_rule
$(call spare_dump,$(1)) &: $(SPARE_RESULTS_$(1))/6_final.odb $(SPARE_SDC_$(1)) spares/dump.tcl $(COMMON_SESSION)
	mkdir -p $$(@D)
	FLOW_LEVEL=$(1) $(2)_DB=$(abspath $(SPARE_RESULTS_$(1)))/6_final.odb $(2)_SDC=$(abspath $(SPARE_SDC_$(1))) \
	$(2)_LIBS='$$(SPARE_LIBS_$(1))' SPARE_DUMP_DIR=$$(abspath $$(@D)) \
	$$(call pnr_script,spares/dump.tcl) > $$(@D)/dump.log 2>&1 \
	  || { tail -5 $$(@D)/dump.log; rm -f $$(call spare_dump,$(1)); exit 1; }
	grep '^spare dump' $$(@D)/dump.log
endef
$(eval $(call spare_dump_rule,lane,LANE))
$(eval $(call spare_dump_rule,top,TOP))

# $(call spare_check,LEVEL,SPARES,CLOCK_SINKS)
spare_check = python3 spares/spare_check.py --label $(1) --spares $(2) --clock-sinks $(3)

# $(call spare_report,LEVEL,BOUND,CHANNEL_OPTIONS) writes the report beside the dump
spare_report = python3 spares/spare_report.py --label $(1) --spares $(call spare_check_dir,$(1))/spares.tsv \
	--registers $(call spare_check_dir,$(1))/registers.tsv --clusters $(SPARES)/$(1)/stage/clusters.tsv \
	--bound-um $(2) $(3) --out $(call spare_check_dir,$(1))/report.txt

.PHONY: spares-dump-lane spares-dump-top spares-check spares-report spares-pictures spares-check-bad
spares-dump-lane: $(call spare_dump,lane)
spares-dump-top: $(call spare_dump,top)

# Both levels are checked, and the target fails at the end if either did.
spare_check_level = $(call spare_check,$(1),$(call spare_check_dir,$(1))/spares.tsv,$(call spare_check_dir,$(1))/clock_sinks.tsv)
spares-check: $(call spare_dump,lane) $(call spare_dump,top) spares/spare_check.py
	@failed=""; \
	$(call spare_check_level,lane) || failed="$$failed lane"; \
	$(call spare_check_level,top) || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "spares-check: failed on$$failed"; exit 1; fi

spares-report: $(call spare_dump,lane) $(call spare_dump,top) spares/spare_report.py spares/spare_check.py
	@failed=""; \
	$(call spare_report,lane,$(SPARE_BOUND_LANE_UM)) || failed="$$failed lane"; \
	$(call spare_report,top,$(SPARE_BOUND_TOP_UM),--channels $(SPARES)/top/stage/channels.tsv \
	  --channel-bound-um $(SPARE_BOUND_TOP_CHANNELS_UM)) || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "spares-report: failed on$$failed"; exit 1; fi

# Pictures of the routed levels, without wires, spares and ties highlighted
define spare_picture_rule
doc/images/spares_$(1).png: $(SPARE_RESULTS_$(1))/6_final.def spares/picture.tcl
	mkdir -p $(call spare_check_dir,$(1))
	LEF_FILES='$$(SPARE_LEFS_$(1))' DEF_FILE=$(abspath $(SPARE_RESULTS_$(1)))/6_final.def \
	IMAGE_FILE=$$(abspath $$@) IMAGE_RESOLUTION=$(SPARE_RESOLUTION_$(1)) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit spares/picture.tcl > $(call spare_check_dir,$(1))/picture.log 2>&1 \
	  || { tail -5 $(call spare_check_dir,$(1))/picture.log; rm -f $$@; exit 1; }
	grep '^spare picture' $(call spare_check_dir,$(1))/picture.log
endef
$(eval $(call spare_picture_rule,lane))
$(eval $(call spare_picture_rule,top))
spares-pictures: doc/images/spares_lane.png doc/images/spares_top.png

# Bad inputs, each of which must fail with its own message
# The committed tables break each rule of the check and of the report once,
# and the copies made here have no spare, a line that cannot be read and a
# missing column.
SPARE_BAD := $(SPARES)/bad
SPARE_BAD_CASE := tests/cases/spares_bad
spare_bad_check = $(call spare_check,bad,$(1),$(SPARE_BAD_CASE)_clocks.tsv)
spare_bad_report = python3 spares/spare_report.py --label bad --spares $(SPARE_BAD_CASE).tsv \
	--registers $(SPARE_BAD_CASE)_registers.tsv --clusters $(1) --bound-um 25 --out $(SPARE_BAD)/report.txt

spares-check-bad: BAD_OUT := $(SPARE_BAD)
spares-check-bad: $(SPARE_BAD_CASE).tsv $(SPARE_BAD_CASE)_clocks.tsv $(SPARE_BAD_CASE)_registers.tsv \
		$(SPARE_BAD_CASE)_clusters.tsv spares/spare_check.py spares/spare_report.py
	@mkdir -p $(SPARE_BAD)
	@sed -n '1,2p' $(SPARE_BAD_CASE).tsv > $(SPARE_BAD)/no_spares.tsv
	@awk 'BEGIN { FS = OFS = "\t" } NR == 5 { NF = 9 } { print }' $(SPARE_BAD_CASE).tsv > $(SPARE_BAD)/unreadable.tsv
	@sed '2s/\tloads\t/\tfanout\t/' $(SPARE_BAD_CASE).tsv > $(SPARE_BAD)/no_loads.tsv
	@$(call must_fail,spares-untied,$(call spare_bad_check,$(SPARE_BAD_CASE).tsv),not tied in their cluster: spare_c01_nand2_0/B on spare_c00_lo0)
	@$(call must_fail,spares-loaded,$(call spare_bad_check,$(SPARE_BAD_CASE).tsv),outputs have loads: spare_c01_buffer_0/Y)
	@$(call must_fail,spares-touchable,$(call spare_bad_check,$(SPARE_BAD_CASE).tsv),not dont_touch: spare_c01_aoi_0. spare_c01_lo0)
	@$(call must_fail,spares-untimed,$(call spare_bad_check,$(SPARE_BAD_CASE).tsv),not found as registers by the timer: spare_c00_dffhqn_0)
	@$(call must_fail,spares-clocked,$(call spare_bad_check,$(SPARE_BAD_CASE).tsv),are clock sinks: spare_c01_sdfh_0)
	@$(call must_fail,spares-none,$(call spare_bad_check,$(SPARE_BAD)/no_spares.tsv),FAIL spare check: bad: no spare cell)
	@$(call must_fail,spares-unreadable,$(call spare_bad_check,$(SPARE_BAD)/unreadable.tsv),FAIL spare check: bad: cannot read line 5 of)
	@$(call must_fail,spares-column,$(call spare_bad_check,$(SPARE_BAD)/no_loads.tsv),FAIL spare check: bad: .*no_loads.tsv lacks the columns loads)
	@$(call must_fail,spares-missing,$(call spare_bad_check,$(SPARE_BAD)/missing.tsv),FAIL spare check: bad: cannot read .*missing.tsv)
	@$(call must_fail,spares-far,$(call spare_bad_report,$(SPARE_BAD_CASE)_clusters.tsv),FAIL spare report: bad: inverter: u_ring_node.* is 92.9 um from the nearest spare)
	@$(call must_fail,spares-function,$(call spare_bad_report,$(SPARE_BAD_CASE)_clusters.tsv),FAIL spare report: bad: no spare nor2)
	@$(call must_fail,spares-clusters,$(call spare_bad_report,$(SPARE_BAD)/missing.tsv),FAIL spare report: bad: cannot read .*missing.tsv)
	@echo "spares-check-bad: every bad input fails"
