# Top level: synthesis, floorplan and placement

include tools/synth.mk
include tools/pnr.mk

TOP_CONFIG := flow/top/config.mk
TOP_BUILD := build/top
TOP_SDC ?= constraints/fmap_top_m1600.sdc
TOP_SOURCES ?= $(sort $(wildcard rtl/*.sv))
TOP_RESETS := rst_dsp_n rst_fec_n rst_ring_n
TOP_RESULTS = $(call pnr_results,$(TOP_BUILD),fmap_top)
TOP_NETLIST := $(TOP_BUILD)/synth/fmap_top.v
TOP_PLACED := $(TOP_BUILD)/placed
LANE_VIEWS ?= build/lane/views
TOP_LANE_VIEWS := $(LANE_VIEWS)/fmap_lane.lef $(LANE_VIEWS)/fmap_lane_slow.lib $(LANE_VIEWS)/fmap_lane_fast.lib
TOP_BANK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# The flow reads the lane's views from the same folder as we do.
top_flow = $(call pnr_make,$(TOP_CONFIG),$(TOP_BUILD),fmap_top,LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
	SDC_FILE=$(abspath $(TOP_SDC)) $(1))

# Libraries, LEFs and layers as the flow sees them, kept in an included
# makefile. The lane's views are added where they are used, from LANE_VIEWS.
TOP_FLOW_VARS := WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
	MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER DONT_USE_CELLS HOLD_SLACK_MARGIN \
	SETUP_SLACK_MARGIN FILL_CELLS TRIB_LEAD_PS
$(TOP_BUILD)/flow_vars.mk: $(TOP_CONFIG) flow/top/cts.mk flow/top/route.mk mk/top.mk
	mkdir -p $(@D)
	$(call flow_vars,$(TOP_CONFIG),TOP,$(TOP_FLOW_VARS)) > $@
-include $(TOP_BUILD)/flow_vars.mk
TOP_LEFS = $(TOP_TECH_LEF) $(TOP_SC_LEF) $(filter-out %/fmap_lane.lef,$(TOP_ADDITIONAL_LEFS)) \
	$(abspath $(LANE_VIEWS))/fmap_lane.lef
TOP_SLOW_LIBS = $(TOP_WC_NLDM_LIB_FILES) $(abspath $(LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB)
TOP_FAST_LIBS = $(TOP_BC_NLDM_LIB_FILES) $(abspath $(LANE_VIEWS))/fmap_lane_fast.lib $(TOP_BANK_LIB)
TOP_REPORTS := $(TOP_BUILD)/stages
TOP_LOGS = $(TOP_BUILD)/logs/asap7/fmap_top/base

.PHONY: synth-top floorplan-top place-top picture-top feed-points-top FORCE_TOP
.PHONY: cts-top grt-top route-top eco-top final-top picture-top-routed
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_PLACED)/timing.txt
cts-top: $(TOP_REPORTS)/cts_slow.txt $(TOP_REPORTS)/cts_fast.txt
grt-top: $(TOP_REPORTS)/grt_slow.txt $(TOP_REPORTS)/grt_fast.txt
route-top: $(TOP_RESULTS)/5_3_fillcell.odb
eco-top: $(TOP_RESULTS)/5_route.odb
final-top: $(TOP_REPORTS)/final_slow.txt $(TOP_REPORTS)/final_fast.txt $(TOP_RESULTS)/6_final.gds
picture-top: doc/images/top_placed.png
picture-top-routed: doc/images/top_routed.png

# Content stamps: a stage reruns on new content, not on a new date alone
top_stamp = scripts/stamp.sh $(TOP_BUILD)/stamps/$(1) $(2)

# Synthesis, with the lane as a black box timed by its slow view
TOP_SYNTH_INPUTS = $(TOP_SOURCES) $(TOP_SDC) $(TOP_CONFIG) tools/synth.tcl tools/synth.mk \
	$(LANE_VIEWS)/fmap_lane_slow.lib
$(TOP_BUILD)/stamps/synth: FORCE_TOP $(TOP_SYNTH_INPUTS)
	$(call top_stamp,synth,$(TOP_SYNTH_INPUTS))
$(TOP_NETLIST): $(TOP_BUILD)/stamps/synth
	mkdir -p $(@D)
	$(call synth_command,fmap_top,$(@D),$(TOP_SOURCES),$(TOP_SDC),$(TOP_CONFIG),\
		$(abspath $(LANE_VIEWS))/fmap_lane_slow.lib $(TOP_BANK_LIB),fmap_lane,$(TOP_RESETS))
	grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# Floorplan, macros, pins and power grid
# The tile's outline follows the lane's netlist.
TOP_FLOORPLAN_INPUTS = $(TOP_NETLIST) $(TOP_SDC) $(TOP_CONFIG) $(TOP_LANE_VIEWS) flow/tile.py \
	build/lane/synth/fmap_lane.v \
	$(addprefix flow/top/,floorplan.py macros.tcl regions.tcl pins.tcl fastroute.tcl pdn.tcl \
	power_check.tcl feed_points.toml)
$(TOP_BUILD)/stamps/floorplan: FORCE_TOP $(TOP_FLOORPLAN_INPUTS)
	$(call top_stamp,floorplan,$(TOP_FLOORPLAN_INPUTS))
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/stamps/floorplan
	mkdir -p $(@D)
	cp $(TOP_NETLIST) $(@D)/1_2_yosys.v
	cp $(TOP_SDC) $(@D)/1_2_yosys.sdc
	$(call top_flow,do-1_synth do-floorplan)

# Global placement with the scan chains stitched
TOP_PLACE_INPUTS = $(TOP_RESULTS)/2_floorplan.odb $(TOP_CONFIG) flow/common/scan_stitch.tcl flow/common/level.tcl
$(TOP_BUILD)/stamps/place: FORCE_TOP $(TOP_PLACE_INPUTS)
	$(call top_stamp,place,$(TOP_PLACE_INPUTS))
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_BUILD)/stamps/place
	$(call top_flow,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# Buffering and timing repair of the long wires between rows, and
# legalization
TOP_LEGAL_INPUTS = $(TOP_RESULTS)/3_3_place_gp.odb $(TOP_CONFIG) flow/top/place_buffer.tcl flow/top/place_repair.tcl \
	flow/top/port_buffers.tcl
$(TOP_BUILD)/stamps/legal: FORCE_TOP $(TOP_LEGAL_INPUTS)
	$(call top_stamp,legal,$(TOP_LEGAL_INPUTS))
$(TOP_RESULTS)/3_place.odb: $(TOP_BUILD)/stamps/legal
	$(call top_flow,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# Slow-corner timing, congestion, utilization, channels and the DEF
$(TOP_PLACED)/timing.txt: $(TOP_RESULTS)/3_place.odb $(TOP_SDC) flow/top/report_placed.tcl \
		flow/top/fastroute.tcl
	mkdir -p $(@D)
	TOP_DB=$(abspath $<) TOP_SDC=$(abspath $(TOP_SDC)) TOP_PLACED=$(abspath $(@D)) \
	TOP_LIBS='$(TOP_SLOW_LIBS)' TOP_FLOW_DIR=$(abspath flow/top) PYTHON_EXE=python3 \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_ROUTING_LAYER) \
	$(call pnr_script,flow/top/report_placed.tcl) > $@.log 2>&1
	mv $@.log $@
	grep -E '^(wns|tns|worst slack|Design area|overflow|channel)' $@

# Clock trees, timing repair against them, and hold in shift
# The flow's own copy to 4_cts.odb is replaced by the shift hold step.
TOP_SHIFT_SDC := constraints/fmap_top_shift.sdc
TOP_CTS_INPUTS = $(TOP_RESULTS)/3_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_CONFIG) \
	$(addprefix flow/top/,cts.mk cts_spine.tcl cts_repair.tcl functional_repair.tcl) \
	$(COMMON_SESSION) flow/common/shift_hold.tcl
$(TOP_BUILD)/stamps/cts: FORCE_TOP $(TOP_CTS_INPUTS)
	$(call top_stamp,cts,$(TOP_CTS_INPUTS))

# The top's repairs estimate signal wires on M4 and M7, the layers that its
# long wires take.
TOP_SIGNAL_LAYERS := M4 M7

# The top's shift hold puts delay cells beside the scan inputs and keeps its
# cells from the later sizing (flow/common/shift_hold.tcl).
TOP_SHIFT_HOLD_VARS := TOP_SCAN_IN_DELAY=HB4xp67_ASAP7_75t_R TOP_KEEP_SHIFT_CELLS=1

# $(call top_cts_step,SCRIPT,DB,DB_OUT,SDC,LOG)
top_cts_step = FLOW_LEVEL=top TOP_DB=$(strip $(2)) TOP_DB_OUT=$(strip $(3)) TOP_SDC=$(abspath $(strip $(4))) \
	TOP_SLOW_LIBS='$(TOP_SLOW_LIBS)' TOP_FAST_LIBS='$(TOP_FAST_LIBS)' \
	TOP_DONT_USE='$(TOP_DONT_USE_CELLS)' TOP_HOLD_MARGIN=$(TOP_HOLD_SLACK_MARGIN) \
	TOP_SETUP_MARGIN=$(TOP_SETUP_SLACK_MARGIN) TOP_SIGNAL_LAYERS='$(TOP_SIGNAL_LAYERS)' \
	TOP_TRIB_DELAY=HB4xp67_ASAP7_75t_R TOP_TRIB_LEAD_PS=$(TOP_TRIB_LEAD_PS) \
	$(call pnr_script,$(1)) > $(strip $(5)) 2>&1 && grep -E '^(worst slack|Scan inputs|Tributary hold)' $(5) \
	|| { tail -20 $(5); false; }

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/stamps/cts
	$(call top_flow,do-4_1_cts)
	TOP_LIBS='$(TOP_SLOW_LIBS)' $(TOP_SHIFT_HOLD_VARS) $(call top_cts_step,flow/common/shift_hold.tcl,$(@D)/4_1_cts.odb,\
		$(@D)/4_2_shift_hold_slow.odb,$(TOP_SHIFT_SDC),$(TOP_LOGS)/4_2_shift_hold_slow.log)
	TOP_LIBS='$(TOP_FAST_LIBS)' $(TOP_SHIFT_HOLD_VARS) $(call top_cts_step,flow/common/shift_hold.tcl,$(@D)/4_2_shift_hold_slow.odb,\
		$(@D)/4_2_shift_hold.odb,$(TOP_SHIFT_SDC),$(TOP_LOGS)/4_2_shift_hold_fast.log)
	$(call top_cts_step,flow/top/functional_repair.tcl,$(@D)/4_2_shift_hold.odb,$@,\
		$(TOP_SDC),$(TOP_LOGS)/4_3_functional_repair.log)

# Global route with repair
TOP_GRT_INPUTS = $(TOP_RESULTS)/4_cts.odb flow/top/route.mk flow/top/fastroute.tcl \
	flow/top/grt_repair.tcl flow/top/slew_repair.tcl
$(TOP_BUILD)/stamps/grt: FORCE_TOP $(TOP_GRT_INPUTS)
	$(call top_stamp,grt,$(TOP_GRT_INPUTS))
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_BUILD)/stamps/grt
	$(call top_flow,do-5_1_grt)
	sed -n '/Final congestion report/,/^Total/p' $(TOP_LOGS)/5_1_grt.log

# Detailed route and filler cells
TOP_ROUTE_INPUTS = $(TOP_RESULTS)/5_1_grt.odb flow/top/route.mk
$(TOP_BUILD)/stamps/route: FORCE_TOP $(TOP_ROUTE_INPUTS)
	$(call top_stamp,route,$(TOP_ROUTE_INPUTS))
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_BUILD)/stamps/route
	$(call top_flow,do-5_2_route do-5_3_fillcell do-5_route.sdc)

# ECO: buffers for the pins over the slew target on the routed wires,
# applied to the global route, which is then routed again; then two more
# plans, each on the routes before it, put into the routed database, where
# only the nets that they change are routed again
TOP_ECO := $(TOP_BUILD)/eco
top_eco_env = FLOW_LEVEL=top TOP_SDC=$(abspath $(TOP_SDC)) TOP_LIBS='$(TOP_SLOW_LIBS)' TOP_FLOW_DIR=$(abspath flow/top) \
	TOP_REPORTS=$(abspath $(TOP_ECO)) PYTHON_EXE=python3 FILL_CELLS='$(TOP_FILL_CELLS)' \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(TOP_MIN_CLK_ROUTING_LAYER)
TOP_ECO_INPUTS = $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_1_grt.odb $(TOP_SDC) flow/top/eco_plan.tcl \
	flow/top/eco.tcl flow/top/eco_routed.tcl flow/top/eco_buffers.tcl flow/top/fastroute.tcl flow/top/slew_repair.tcl \
	flow/top/eco_def.tcl scripts/extract_spef.tcl \
	$(COMMON_SESSION)
$(TOP_BUILD)/stamps/eco: FORCE_TOP $(TOP_ECO_INPUTS)
	$(call top_stamp,eco,$(TOP_ECO_INPUTS))

# $(call top_extract,DEF,SPEF,LOG) extracts a routed DEF of the top as the
# sign-off extracts it, with the hand-off's script
top_extract = FLOW_HOME=$(FLOW_HOME) SPEF_LEFS='$(TOP_LEFS)' SPEF_DEF=$(1) SPEF_FILES=$(2) \
	openroad -no_splash -no_init -threads $(PNR_CORES) -exit scripts/extract_spef.tcl > $(3) 2>&1 \
	|| { tail -20 $(3); exit 1; }

# $(call top_eco_plan,DB,NAME) writes the plan NAME.tcl for a routed database
# Its parasitics are extracted from the DEF by OpenROAD, as the sign-off
# extracts them (top_extract).
top_eco_plan = TOP_DB=$(abspath $(1)) TOP_ECO_DEF=$(abspath $(TOP_ECO))/$(2).def $(top_eco_env) \
	$(call pnr_script,flow/top/eco_def.tcl) > $(TOP_ECO)/$(2)_def.log 2>&1 || { tail -20 $(TOP_ECO)/$(2)_def.log; exit 1; }; \
	$(call top_extract,$(abspath $(TOP_ECO))/$(2).def,$(abspath $(TOP_ECO))/$(2).spef,$(TOP_ECO)/$(2)_extract.log); \
	TOP_DB=$(abspath $(1)) TOP_ECO_SPEF=$(abspath $(TOP_ECO))/$(2).spef \
	TOP_ECO_PLAN=$(abspath $(TOP_ECO))/$(2).tcl $(top_eco_env) \
	$(call pnr_script,flow/top/eco_plan.tcl) > $(TOP_ECO)/$(2).log 2>&1 || { tail -20 $(TOP_ECO)/$(2).log; exit 1; }; \
	grep -E '^ECO plan' $(TOP_ECO)/$(2).log

# $(call top_eco_apply,SCRIPT,DB,DB_OUT,PLAN,LOG)
top_eco_apply = TOP_DB=$(abspath $(2)) TOP_DB_OUT=$(abspath $(3)) TOP_ECO_PLAN=$(abspath $(TOP_ECO))/$(4).tcl \
	$(top_eco_env) $(call pnr_script,$(1)) > $(5) 2>&1 || { tail -20 $(5); exit 1; }; \
	grep -E '^(ECO|Slew left)' $(5)

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_BUILD)/stamps/eco
	mkdir -p $(TOP_ECO)
	$(call top_eco_plan,$(TOP_RESULTS)/5_3_fillcell.odb,plan)
	$(call top_eco_apply,flow/top/eco.tcl,$(TOP_RESULTS)/5_1_grt.odb,$@,plan,$(TOP_LOGS)/5_4_eco.log)
$(TOP_RESULTS)/5_5_eco_routed.odb: $(TOP_RESULTS)/5_4_eco.odb
	$(call top_eco_plan,$<,plan_routed)
	$(call top_eco_apply,flow/top/eco_routed.tcl,$<,$@,plan_routed,$(TOP_LOGS)/5_5_eco_routed.log)
# Tributary hold ECO on the routed top, after the clock match, then the
# last slew round on its routes
# Each tributary output that misses hold on flat timing at FF, against the
# lanes' flops, gets delay cells sized from its own shortfall plus the
# margin. The flat sessions read the routed netlists of both levels with the
# parasitics that the sign-off extracts, and time setup at SS before and
# after. The plan stays in the build (trib_hold/plan.tsv).
TOP_TRIB := $(TOP_BUILD)/trib_hold
TOP_TRIB_MARGIN_PS := 10
TOP_TRIB_LIBS_fast = $(TOP_BC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
TOP_TRIB_LIBS_slow = $(TOP_WC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
TOP_TRIB_RUNS := hold:fast:m1600 hold:fast:m800 setup:slow:m1600 setup:slow:m800
TOP_TRIB_INPUTS = $(TOP_RESULTS)/5_5_clock_match.odb $(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/fmap_lane_slow.spef \
	constraints/fmap_top_m1600.sdc constraints/fmap_top_m800.sdc $(COMMON_SESSION) \
	$(addprefix flow/top/,trib_hold.tcl trib_hold_views.tcl trib_hold_timing.tcl trib_hold_plan.py \
	eco_buffers.tcl fastroute.tcl slew_repair.tcl) scripts/extract_spef.tcl flow/common/flat_design.tcl
$(TOP_BUILD)/stamps/trib_hold: FORCE_TOP $(TOP_TRIB_INPUTS)
	$(call top_stamp,trib_hold,$(TOP_TRIB_INPUTS))

# $(call top_trib_session,CHECK,CORNER,MODE,NAME) times the tributary outputs
# of the netlist NAME.v in one mode and corner
top_trib_session = TRIB_CHECK=$(1) TRIB_LIBS='$(TOP_TRIB_LIBS_$(2))' TRIB_SDC=$(abspath constraints/fmap_top_$(3).sdc) \
	TRIB_TOP_NETLIST=$(abspath $(TOP_TRIB))/$(4).v TRIB_TOP_SPEF=$(abspath $(TOP_TRIB))/$(4).spef \
	TRIB_LANE_NETLIST=$(abspath $(LANE_RESULTS))/6_final.v TRIB_LANE_SPEF=$(abspath $(LANE_VIEWS))/fmap_lane_slow.spef \
	TRIB_OUT=$(abspath $(TOP_TRIB))/$(4)_$(1)_$(3).tsv \
	$(call pnr_script,flow/top/trib_hold_timing.tcl) > $(TOP_TRIB)/$(4)_$(1)_$(3).log 2>&1 \
	|| { tail -20 $(TOP_TRIB)/$(4)_$(1)_$(3).log; exit 1; }; \
	grep -E '^Tributary' $(TOP_TRIB)/$(4)_$(1)_$(3).log

# $(call top_trib_timing,DB,NAME) extracts a routed database as the
# sign-off does and times it in every session of TOP_TRIB_RUNS
top_trib_timing = TOP_DB=$(abspath $(1)) TOP_TRIB_DEF=$(abspath $(TOP_TRIB))/$(2).def \
	TOP_TRIB_NETLIST=$(abspath $(TOP_TRIB))/$(2).v \
	$(call pnr_script,flow/top/trib_hold_views.tcl) > $(TOP_TRIB)/$(2)_views.log 2>&1 \
	|| { tail -20 $(TOP_TRIB)/$(2)_views.log; exit 1; }; \
	$(call top_extract,$(abspath $(TOP_TRIB))/$(2).def,$(abspath $(TOP_TRIB))/$(2).spef,$(TOP_TRIB)/$(2)_extract.log); \
	$(foreach run,$(TOP_TRIB_RUNS),$(call top_trib_run,$(run),$(2)) &&) true

top_trib_word = $(word $(1),$(subst :, ,$(2)))
top_trib_run = $(call top_trib_session,$(call top_trib_word,1,$(1)),$(call top_trib_word,2,$(1)),$(call top_trib_word,3,$(1)),$(2))
top_trib_files = $(foreach run,$(TOP_TRIB_RUNS),$(TOP_TRIB)/$(1)_$(call top_trib_word,1,$(run))_$(call top_trib_word,3,$(run)).tsv)

$(TOP_RESULTS)/5_6_trib_hold.odb: $(TOP_BUILD)/stamps/trib_hold
	rm -rf $(TOP_TRIB)
	mkdir -p $(TOP_TRIB)
	$(call top_trib_timing,$(TOP_RESULTS)/5_5_clock_match.odb,before)
	python3 flow/top/trib_hold_plan.py plan --margin $(TOP_TRIB_MARGIN_PS) \
		--hold $(wordlist 1,2,$(call top_trib_files,before)) --setup $(wordlist 3,4,$(call top_trib_files,before)) \
		--fast-libs '$(TOP_BC_NLDM_LIB_FILES)' --slow-libs '$(TOP_WC_NLDM_LIB_FILES)' \
		--plan $(TOP_TRIB)/plan.tsv --commands $(TOP_TRIB)/plan.tcl > $(TOP_TRIB)/plan.txt \
		|| { cat $(TOP_TRIB)/plan.txt; exit 1; }
	cat $(TOP_TRIB)/plan.txt
	TOP_DB=$(abspath $(TOP_RESULTS))/5_5_clock_match.odb TOP_DB_OUT=$(abspath $@) TOP_TRIB_COMMANDS=$(abspath $(TOP_TRIB))/plan.tcl \
	$(top_eco_env) TOP_REPORTS=$(abspath $(TOP_TRIB)) $(call pnr_script,flow/top/trib_hold.tcl) > $(TOP_LOGS)/5_6_trib_hold.log 2>&1 \
	|| { tail -20 $(TOP_LOGS)/5_6_trib_hold.log; exit 1; }
	grep -E '^(Tributary|ECO|Slew left)' $(TOP_LOGS)/5_6_trib_hold.log
	$(call top_trib_timing,$@,after)
	python3 flow/top/trib_hold_plan.py compare --before $(call top_trib_files,before) \
		--after $(call top_trib_files,after) > $(TOP_TRIB)/compare.txt || { cat $(TOP_TRIB)/compare.txt; exit 1; }
	cat $(TOP_TRIB)/compare.txt
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_6_trib_hold.odb
	$(call top_eco_plan,$<,plan_routed_again)
	$(call top_eco_apply,flow/top/eco_routed.tcl,$<,$@,plan_routed_again,$(TOP_LOGS)/5_7_eco_routed_again.log)

# Clock match on the routed wires, ahead of the tributary hold ECO and the
# last slew round
# The top's lane-clock registers and the three roots' scan branches were
# matched at the tree step on placement estimates. Here the routed top is
# extracted as the sign-off extracts it and timed flat with the lanes' routed
# netlist and parasitics, in 1.6T mode and in shift at both corners, and the
# delay buffers at the tap and on the scan branches are corrected.
TOP_MATCH := $(TOP_BUILD)/clock_match
TOP_MATCH_INPUTS = $(TOP_RESULTS)/5_5_eco_routed.odb $(TOP_SDC) $(TOP_SHIFT_SDC) \
	$(LANE_RESULTS)/6_final.v $(LANE_VIEWS)/fmap_lane_slow.spef $(TOP_LANE_VIEWS) \
	$(addprefix flow/top/,clock_match.tcl clock_match_views.tcl clock_match_timing.tcl clock_match_plan.py \
	eco_buffers.tcl fastroute.tcl slew_repair.tcl) scripts/extract_spef.tcl flow/common/flat_design.tcl $(COMMON_SESSION)
$(TOP_BUILD)/stamps/clock_match: FORCE_TOP $(TOP_MATCH_INPUTS)
	$(call top_stamp,clock_match,$(TOP_MATCH_INPUTS))

# $(call top_match_timing,MODE,CORNER,LIBS) times the top flat in one session
top_match_timing = TOP_MATCH_MODE=$(1) TOP_MATCH_CORNER=$(2) TOP_MATCH_SDC=$(abspath constraints/fmap_top_$(1).sdc) \
	TOP_MATCH_OUT=$(abspath $(TOP_MATCH))/$(1)_$(2).tsv TOP_LIBS='$(3) $(TOP_BANK_LIB)' \
	TOP_MATCH_NETLIST=$(abspath $(TOP_MATCH))/fmap_top.v TOP_MATCH_SPEF=$(abspath $(TOP_MATCH))/fmap_top.spef \
	TOP_MATCH_LANE_NETLIST=$(LANE_RESULTS)/6_final.v TOP_MATCH_LANE_SPEF=$(abspath $(LANE_VIEWS))/fmap_lane_slow.spef \
	$(call pnr_script,flow/top/clock_match_timing.tcl) > $(TOP_MATCH)/$(1)_$(2).log 2>&1 \
	|| { tail -5 $(TOP_MATCH)/$(1)_$(2).log; exit 1; }; grep -E '^Clock match timing' $(TOP_MATCH)/$(1)_$(2).log

$(TOP_RESULTS)/5_5_clock_match.odb: $(TOP_BUILD)/stamps/clock_match
	rm -rf $(TOP_MATCH)
	mkdir -p $(TOP_MATCH)
	TOP_DB=$(abspath $(TOP_RESULTS))/5_5_eco_routed.odb TOP_MATCH_DEF=$(abspath $(TOP_MATCH))/fmap_top.def \
	TOP_MATCH_NETLIST=$(abspath $(TOP_MATCH))/fmap_top.v \
	$(call pnr_script,flow/top/clock_match_views.tcl) > $(TOP_MATCH)/views.log 2>&1 || { tail -20 $(TOP_MATCH)/views.log; exit 1; }
	$(call top_extract,$(abspath $(TOP_MATCH))/fmap_top.def,$(abspath $(TOP_MATCH))/fmap_top.spef,$(TOP_MATCH)/extract.log)
	$(call top_match_timing,m1600,slow,$(TOP_WC_NLDM_LIB_FILES))
	$(call top_match_timing,m1600,fast,$(TOP_BC_NLDM_LIB_FILES))
	$(call top_match_timing,shift,slow,$(TOP_WC_NLDM_LIB_FILES))
	$(call top_match_timing,shift,fast,$(TOP_BC_NLDM_LIB_FILES))
	python3 flow/top/clock_match_plan.py --plan $(TOP_MATCH)/plan.tcl \
		--functional $(TOP_MATCH)/m1600_slow.tsv $(TOP_MATCH)/m1600_fast.tsv \
		--shift $(TOP_MATCH)/shift_slow.tsv $(TOP_MATCH)/shift_fast.tsv > $(TOP_MATCH)/plan.txt \
		|| { cat $(TOP_MATCH)/plan.txt; exit 1; }
	cat $(TOP_MATCH)/plan.txt
	TOP_DB=$(abspath $(TOP_RESULTS))/5_5_eco_routed.odb TOP_DB_OUT=$(abspath $@) \
	TOP_MATCH_PLAN=$(abspath $(TOP_MATCH))/plan.tcl $(top_eco_env) \
	$(call pnr_script,flow/top/clock_match.tcl) > $(TOP_LOGS)/5_5_clock_match.log 2>&1 \
	|| { tail -20 $(TOP_LOGS)/5_5_clock_match.log; exit 1; }
	grep -E '^(ECO|Slew left)' $(TOP_LOGS)/5_5_clock_match.log

# Final database, DEF, netlist and the GDS merged with the lane's
TOP_FINAL_INPUTS = $(TOP_RESULTS)/5_route.odb flow/top/route.mk
$(TOP_BUILD)/stamps/final: FORCE_TOP $(TOP_FINAL_INPUTS)
	$(call top_stamp,final,$(TOP_FINAL_INPUTS))
$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v &: $(TOP_BUILD)/stamps/final
	$(call top_flow,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(LANE_GDS)
	$(call top_flow,do-gds)

# Timing of a stage at each corner, in a session of its own
# $(call top_stage_report,DB,PARASITICS,CORNER)
top_stage_report = mkdir -p $(@D) && \
	FLOW_LEVEL=top TOP_DB=$(abspath $(1)) TOP_SDC=$(abspath $(TOP_SDC)) TOP_PARASITICS=$(2) TOP_CORNER=$(3) \
	TOP_SIGNAL_LAYERS='$(TOP_SIGNAL_LAYERS)' \
	TOP_SPEF=$(abspath $(@D))/$(basename $(@F)).spef \
	TOP_LIBS='$(if $(filter slow,$(3)),$(TOP_SLOW_LIBS),$(TOP_FAST_LIBS))' \
	$(call pnr_script,flow/common/report_stage.tcl) > $@.log 2>&1 && mv $@.log $@ && \
	grep -E '^(corner|worst slack|tns|Design area)' $@
$(TOP_REPORTS)/cts_%.txt: $(TOP_RESULTS)/4_cts.odb $(COMMON_SESSION) flow/common/report_stage.tcl
	$(call top_stage_report,$<,placement,$*)
$(TOP_REPORTS)/grt_%.txt: $(TOP_RESULTS)/5_1_grt.odb $(COMMON_SESSION) flow/common/report_stage.tcl
	$(call top_stage_report,$<,global_routing,$*)
$(TOP_REPORTS)/final_%.txt: $(TOP_RESULTS)/6_final.odb $(COMMON_SESSION) flow/common/report_stage.tcl
	$(call top_stage_report,$<,extracted,$*)

# Wires by class against the tracks of the channels between rows, on the
# global and on the detailed routes of a layout (by default our own build)
CHANNEL_GRT_DB ?= $(TOP_RESULTS)/5_1_grt.odb
CHANNEL_ROUTED_DB ?= $(TOP_RESULTS)/6_final.odb
CHANNEL_CONGESTION ?= $(subst /results/,/reports/,$(dir $(abspath $(CHANNEL_GRT_DB))))congestion_post_repair.rpt
CHANNEL_OUT := $(TOP_BUILD)/channels

# $(call channel_count,DB,ROUTES)
channel_count = CHANNEL_DB=$(abspath $(1)) CHANNEL_ROUTES=$(2) CHANNEL_OUT=$(abspath $(CHANNEL_OUT))/$(2).tsv \
	MIN_ROUTING_LAYER=$(TOP_MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(TOP_MAX_ROUTING_LAYER) \
	$(call pnr_script,scripts/channel_count.tcl) > $(CHANNEL_OUT)/$(2).log 2>&1 \
	|| { tail -3 $(CHANNEL_OUT)/$(2).log; false; }

# The count runs in one thread and needs no more.
.PHONY: channel-count
channel-count: PNR_CORES = 2
channel-count:
	mkdir -p $(CHANNEL_OUT)
	rm -f $(CHANNEL_OUT)/*.tsv $(CHANNEL_OUT)/channels.txt
	$(call channel_count,$(CHANNEL_GRT_DB),global)
	$(call channel_count,$(CHANNEL_ROUTED_DB),detailed)
	python3 scripts/channel_table.py --congestion $(CHANNEL_CONGESTION) --details $(CHANNEL_OUT)/channels.txt \
		$(CHANNEL_OUT)/global.tsv $(CHANNEL_OUT)/detailed.tsv

# Picture of the placed top
doc/images/top_placed.png: $(TOP_PLACED)/timing.txt flow/top/picture.tcl
	LEF_FILES='$(TOP_LEFS)' \
	DEF_FILE=$(abspath $(TOP_PLACED))/fmap_top.def IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/top/picture.tcl > $(TOP_PLACED)/picture.log 2>&1

# Picture of the routed top, coarse enough to stay small
doc/images/top_routed.png: $(TOP_RESULTS)/6_final.def flow/top/picture_routed.tcl
	mkdir -p $(TOP_REPORTS)
	LEF_FILES='$(TOP_LEFS)' \
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit flow/top/picture_routed.tcl > $(TOP_REPORTS)/picture.log 2>&1

# Views of the top in 1.6T mode, each corner in a session of its own; the
# hand-off takes the views of every mode below.
TOP_VIEWS ?= $(TOP_BUILD)/views
# The folder of the final database, netlist, DEF and GDS that the views take
TOP_VIEW_RESULTS ?= $(TOP_RESULTS)
TOP_TYPICAL_LIBS = $(call flow_var,$(TOP_CONFIG),TC_NLDM_LIB_FILES) $(abspath $(LANE_VIEWS))/fmap_lane_typical.lib \
	$(TOP_BANK_LIB)
.PHONY: views-top handoff-top
views-top: $(addprefix $(TOP_VIEWS)/,fmap_top.lef fmap_top_slow.lib fmap_top_typical.lib fmap_top_fast.lib)
handoff-top: views-top $(TOP_VIEW_RESULTS)/6_final.gds $(TOP_VIEWS)/fmap_top.v
$(TOP_VIEWS)/views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@
top_view = FLOW_LEVEL=top TOP_DB=$(abspath $(TOP_VIEW_RESULTS)/6_final.odb) TOP_SDC=$(abspath $(TOP_VIEWS)/views.sdc) \
	TOP_VIEWS=$(abspath $(TOP_VIEWS)) TOP_CORNER=$(1) TOP_LIBS='$(2)' \
	$(call pnr_script,flow/common/views.tcl) > $(TOP_VIEWS)/$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/$(1).log; false; }
$(TOP_VIEWS)/fmap_top_slow.lib $(TOP_VIEWS)/fmap_top.lef &: $(TOP_VIEW_RESULTS)/6_final.odb $(TOP_VIEWS)/views.sdc $(COMMON_SESSION) flow/common/views.tcl
	$(call top_view,slow,$(TOP_SLOW_LIBS))
$(TOP_VIEWS)/fmap_top_fast.lib: $(TOP_VIEW_RESULTS)/6_final.odb $(TOP_VIEWS)/views.sdc $(COMMON_SESSION) flow/common/views.tcl
	$(call top_view,fast,$(TOP_FAST_LIBS))
$(TOP_VIEWS)/fmap_top_typical.lib: $(TOP_VIEW_RESULTS)/6_final.odb $(TOP_VIEWS)/views.sdc $(COMMON_SESSION) flow/common/views.tcl
	$(call top_view,typical,$(TOP_TYPICAL_LIBS))
$(TOP_VIEWS)/fmap_top.v: $(TOP_VIEW_RESULTS)/6_final.v
	mkdir -p $(@D)
	cp $< $@

# Views of every mode for the parent, each mode and corner in a session of
# its own, with the lane's view of the same mode and corner
# They read the hand-off's SPEF, the sign-off's extraction of the routed DEF
# (mk/handoff.mk).
TOP_MODES := m1600 m800 shift
TOP_MODE_VIEWS := $(foreach mode,$(TOP_MODES),$(foreach corner,slow typical fast,$(TOP_VIEWS)/fmap_top_$(mode)_$(corner).lib))
handoff-top: $(TOP_MODE_VIEWS)
.SECONDARY: $(TOP_MODE_VIEWS) $(foreach mode,$(TOP_MODES),$(TOP_VIEWS)/views_$(mode).sdc)
$(TOP_VIEWS)/views_%.sdc: constraints/fmap_top_%.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

# $(call top_mode_view,MODE,CORNER,LIBS)
top_mode_view = FLOW_LEVEL=top TOP_DB=$(abspath $(TOP_VIEW_RESULTS)/6_final.odb) TOP_SDC=$(abspath $(TOP_VIEWS))/views_$(1).sdc \
	TOP_VIEWS=$(abspath $(TOP_VIEWS)) TOP_MODE=$(1) TOP_CORNER=$(2) TOP_LIBS='$(3)' \
	TOP_SPEF=$(abspath $(TOP_VIEWS))/fmap_top_$(2).spef \
	$(call pnr_script,flow/common/mode_views.tcl) > $(TOP_VIEWS)/$(1)_$(2).log 2>&1 \
	|| { tail -20 $(TOP_VIEWS)/$(1)_$(2).log; false; }
TOP_MODE_VIEW_INPUTS = $(TOP_VIEW_RESULTS)/6_final.odb $(COMMON_SESSION) flow/common/mode_views.tcl
$(TOP_VIEWS)/fmap_top_%_slow.lib: $(TOP_VIEWS)/views_%.sdc $(TOP_VIEWS)/fmap_top_slow.spef \
		$(LANE_VIEWS)/fmap_lane_%_slow.lib $(TOP_MODE_VIEW_INPUTS)
	$(call top_mode_view,$*,slow,$(TOP_WC_NLDM_LIB_FILES) $(abspath $(LANE_VIEWS))/fmap_lane_$*_slow.lib $(TOP_BANK_LIB))
$(TOP_VIEWS)/fmap_top_%_fast.lib: $(TOP_VIEWS)/views_%.sdc $(TOP_VIEWS)/fmap_top_fast.spef \
		$(LANE_VIEWS)/fmap_lane_%_fast.lib $(TOP_MODE_VIEW_INPUTS)
	$(call top_mode_view,$*,fast,$(TOP_BC_NLDM_LIB_FILES) $(abspath $(LANE_VIEWS))/fmap_lane_$*_fast.lib $(TOP_BANK_LIB))
$(TOP_VIEWS)/fmap_top_%_typical.lib: $(TOP_VIEWS)/views_%.sdc $(TOP_VIEWS)/fmap_top_typical.spef \
		$(LANE_VIEWS)/fmap_lane_%_typical.lib $(TOP_MODE_VIEW_INPUTS)
	$(call top_mode_view,$*,typical,$(call flow_var,$(TOP_CONFIG),TC_NLDM_LIB_FILES) \
		$(abspath $(LANE_VIEWS))/fmap_lane_$*_typical.lib $(TOP_BANK_LIB))

# Feed points of the IR analysis, written again after a change of floorplan
feed-points-top:
	python3 flow/top/floorplan.py feed-points > flow/top/feed_points.toml
