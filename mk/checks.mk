# Flat timing, clock insertion, pulse width, clock gating and scan shift of the final layout

include tools/checks.mk

CHECK_BUILD := build/checks
CHECK_MODES := m1600 m800 shift
CHECK_CORNERS := slow fast

# Netlists and parasitics of both levels
# CHECK_STAGE=placed takes the placed databases with estimated wires, for
# as long as no routed layout exists.
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),placed)
CHECK_LANE_NETLIST := $(CHECK_BUILD)/placed/fmap_lane.v
CHECK_LANE_SPEF := $(CHECK_BUILD)/placed/fmap_lane.spef
CHECK_TOP_NETLIST := $(CHECK_BUILD)/placed/fmap_top.v
CHECK_TOP_SPEF := $(CHECK_BUILD)/placed/fmap_top.spef
else
# The parasitics are the sign-off's extraction of each routed DEF, which the
# hand-off carries; the router's own extraction put a root's arrival up to
# 30 ps from the sign-off's. One extraction serves both corners.
CHECK_LANE_NETLIST = $(LANE_RESULTS)/6_final.v
CHECK_LANE_SPEF = $(LANE_VIEWS)/fmap_lane_slow.spef
CHECK_TOP_NETLIST = $(TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF = $(TOP_VIEWS)/fmap_top_slow.spef
endif
CHECK_OUT := $(CHECK_BUILD)/$(CHECK_STAGE)

.PHONY: checks flat-timing clock-insertion pulse-width lane-pin-skew clock-gating scan-shift scan-shift-lane scan-shift-top
.PHONY: checks-bad clock-gating-bad
checks: flat-timing clock-insertion pulse-width lane-pin-skew clock-gating scan-shift shift-exceptions

# Placed views
$(CHECK_BUILD)/placed/fmap_lane.v $(CHECK_BUILD)/placed/fmap_lane.spef &: $(LANE_RESULTS)/3_3_place_gp.odb scripts/placed_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$(abspath $<) VIEW_LIBS='$(call flow_var,$(LANE_CONFIG),WC_NLDM_LIB_FILES)' \
	VIEW_SPEF=$(abspath $(@D))/fmap_lane.spef VIEW_NETLIST=$(abspath $(@D))/fmap_lane.v \
	$(call check_timer,scripts/placed_views.tcl) > $(@D)/fmap_lane.log 2>&1
$(CHECK_BUILD)/placed/fmap_top.v $(CHECK_BUILD)/placed/fmap_top.spef &: $(TOP_RESULTS)/3_3_place_gp.odb scripts/placed_views.tcl
	mkdir -p $(@D)
	VIEW_DB=$(abspath $<) VIEW_LIBS='$(CHECK_LIBS_slow) $(abspath $(LANE_VIEWS))/fmap_lane_slow.lib' \
	VIEW_SPEF=$(abspath $(@D))/fmap_top.spef VIEW_NETLIST=$(abspath $(@D))/fmap_top.v \
	$(call check_timer,scripts/placed_views.tcl) > $(@D)/fmap_top.log 2>&1

# Flat timing, one session a mode and corner
# The lane is read as its netlist, so its timing views stay out of the
# library lists.
# The library lists come from the top's cached flow variables, because asking
# the flow's makefile takes half a minute for each session.
CHECK_LIBS_slow = $(TOP_WC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
CHECK_LIBS_fast = $(TOP_BC_NLDM_LIB_FILES) $(TOP_BANK_LIB)
CHECK_SDCS := $(foreach mode,$(CHECK_MODES),constraints/fmap_top_$(mode).sdc)

# $(call flat_timing,CORNER,MODE,SDC,OUT,LANE_SPEF)
flat_timing = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_SDC=$(abspath $(3)) FLAT_OUT=$(abspath $(4)) \
	FLAT_TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) FLAT_TOP_SPEF=$(abspath $(CHECK_TOP_SPEF)) \
	FLAT_LANE_NETLIST=$(abspath $(CHECK_LANE_NETLIST)) FLAT_LANE_SPEF=$(abspath $(5)) \
	FLAT_LIBS='$(CHECK_LIBS_$(1))' \
	$(call check_timer,scripts/flat_timing.tcl)

# $(call flat_files,NAME) lists one output of every session
flat_files = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECK_OUT)/flat/$(corner)/$(mode)/$(1)))

# The stem is CORNER/MODE
$(CHECK_OUT)/flat/%/summary.txt $(CHECK_OUT)/flat/%/endpoints.tsv $(CHECK_OUT)/flat/%/tributaries.tsv \
		$(CHECK_OUT)/flat/%/arrivals.tsv $(CHECK_OUT)/flat/%/lane_pins.tsv $(CHECK_OUT)/flat/%/paths.rpt: \
		$(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_NETLIST) $(CHECK_LANE_SPEF) $(CHECK_SDCS) scripts/flat_timing.tcl \
		flow/common/flat_design.tcl
	@mkdir -p $(@D)
	@echo "flat timing of $(notdir $*) at the $(patsubst %/,%,$(dir $*)) corner, log in $(@D).log"
	@$(call flat_timing,$(patsubst %/,%,$(dir $*)),$(notdir $*),constraints/fmap_top_$(notdir $*).sdc,$(@D),$(CHECK_LANE_SPEF)) \
	  > $(@D).log 2>&1 || { rm -f $(@D)/*; tail -5 $(@D).log; false; }

# $(call check_summary,CORNER,MODE,FILE) passes when the file holds exactly
# a setup and a hold line of its mode and corner
summary_line = (ok  |FAIL) $(2) +$(1) +$(3) +WNS +-?[0-9.]+ ps +TNS +-?[0-9.]+ ps
check_summary = { { test -f $(3) && test "$$(wc -l < $(3))" -eq 2 \
	  && grep -qxE '$(call summary_line,$(1),$(2),setup)' $(3) \
	  && grep -qxE '$(call summary_line,$(1),$(2),hold)' $(3); } \
	|| { echo "FAIL flat timing: $(3) lacks the setup and hold lines of $(2) at $(1)"; false; }; }
check_summaries = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	$(call check_summary,$(corner),$(mode),$(CHECK_OUT)/flat/$(corner)/$(mode)/summary.txt) &&)) true

# Every failing endpoint and every tributary output is listed by each session;
# the table counts them by kind and fails on a listing that does not read or
# does not reach its session's worst slack.
flat-timing: $(call flat_files,summary.txt) $(call flat_files,endpoints.tsv) $(call flat_files,tributaries.tsv)
	@cat $(call flat_files,summary.txt)
	@$(check_summaries)
	@python3 scripts/flat_endpoints.py $(dir $(call flat_files,summary.txt)) | tee $(CHECK_OUT)/flat/endpoints.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	@! grep -q '^FAIL' $(call flat_files,summary.txt)

clock-insertion: $(call flat_files,arrivals.tsv)
	python3 scripts/clock_insertion.py $^

pulse-width: $(call flat_files,lane_pins.tsv)
	python3 scripts/pulse_width.py $^

# Skew between each lane's three clock pins in shift, against the hold
# uncertainty that the lane's shift constraints give each pair of clocks
lane-pin-skew: $(filter %/shift/lane_pins.tsv,$(call flat_files,lane_pins.tsv)) constraints/fmap_lane_shift.sdc
	python3 scripts/lane_pin_skew.py --budgets constraints/fmap_lane_shift.sdc $(filter %.tsv,$^)

# Clock gating checks at the switch's two gates
# The mode constraints hold both enables by case analysis, which leaves no
# gating check to time. These sessions read the 1.6T constraints without
# exactly those two lines. Both DSP clocks are defined there at their own
# periods, so the one set of constraints covers both gates.
GATING_OUT := $(CHECK_OUT)/gating
GATING_CASES := ^set_case_analysis [01] \[get_pins u_clk_switch\.u_enable_[ab]/QN\]$$

$(GATING_OUT)/fmap_top_gating.sdc: constraints/fmap_top_m1600.sdc
	mkdir -p $(@D)
	grep -v '$(GATING_CASES)' $< > $@.part || true
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.part) )) -eq 2 \
	  || { echo "FAIL clock gating: $< no longer holds the case analysis of both enables"; rm -f $@.part; false; }
	mv $@.part $@

# $(call clock_gating,CORNER,SDC,OUT)
clock_gating = GATING_CORNER=$(1) GATING_SDC=$(abspath $(2)) GATING_OUT=$(abspath $(3)) \
	GATING_TOP_NETLIST=$(abspath $(CHECK_TOP_NETLIST)) GATING_TOP_SPEF=$(abspath $(CHECK_TOP_SPEF)) \
	GATING_LANE_NETLIST=$(abspath $(CHECK_LANE_NETLIST)) GATING_LANE_SPEF=$(abspath $(CHECK_LANE_SPEF)) \
	GATING_LIBS='$(CHECK_LIBS_$(1))' \
	$(call check_timer,scripts/clock_gating.tcl)

$(GATING_OUT)/%/gating.tsv $(GATING_OUT)/%/paths.rpt: $(GATING_OUT)/fmap_top_gating.sdc \
		$(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_LANE_NETLIST) $(CHECK_LANE_SPEF) \
		scripts/clock_gating.tcl flow/common/flat_design.tcl
	@mkdir -p $(@D)
	@echo "clock gating at the $* corner, log in $(@D).log"
	@$(call clock_gating,$*,$<,$(@D)) > $(@D).log 2>&1 || { tail -5 $(@D).log; false; }

clock-gating: $(foreach corner,$(CHECK_CORNERS),$(GATING_OUT)/$(corner)/gating.tsv)
	@python3 scripts/clock_gating.py --table $(GATING_OUT)/table.txt $^

# Scan shift through the lane's 4 chains and the block's 16
$(CHECK_OUT)/scan/lane.args: $(CHECK_LANE_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --top fmap_lane --chains 4 --spares spare_ --args $@ $(CHECK_LANE_NETLIST)
$(CHECK_OUT)/scan/top.args: $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --top fmap_top --chains 16 --spares spare_ --args $@ $(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST)

# $(call scan_shift,ARGS,NETLISTS,LOG,DEFINES) passes when the bench ends in BENCH PASS
scan_shift = $(call check_sim,$(NETLIST_CELLS) models/fakeram7_64x256.sv $(2) tb/fmap_scan_shift_tb.sv \
	$$(cat $(1)),fmap_scan_shift_tb,$(4)) > $(3) 2>&1; grep -E '^(chain|ERROR)' $(3); \
	tail -n 1 $(3) | grep -qx 'BENCH PASS'

scan-shift: scan-shift-lane scan-shift-top
scan-shift-lane: $(CHECK_OUT)/scan/lane.args $(NETLIST_CELLS)
	@$(call scan_shift,$<,$(CHECK_LANE_NETLIST),$(CHECK_OUT)/scan/lane.log) \
	  && echo "ok   scan shift of the lane" \
	  || { echo "FAIL scan shift of the lane, see $(CHECK_OUT)/scan/lane.log"; false; }
scan-shift-top: $(CHECK_OUT)/scan/top.args $(NETLIST_CELLS)
	@$(call scan_shift,$<,$(CHECK_TOP_NETLIST) $(CHECK_LANE_NETLIST),$(CHECK_OUT)/scan/top.log,FMAP_SCAN_TOP) \
	  && echo "ok   scan shift of the block" \
	  || { echo "FAIL scan shift of the block, see $(CHECK_OUT)/scan/top.log"; false; }

# Bad inputs, each of which must fail with its own message
BAD_OUT := $(CHECK_OUT)/bad

# $(call must_fail,NAME,COMMAND,MESSAGE)
must_fail = if { $(2); } > $(BAD_OUT)/$(1).log 2>&1; then echo "FAIL $(1): the bad input passed"; exit 1; \
	elif ! grep -q '$(3)' $(BAD_OUT)/$(1).log; then echo "FAIL $(1): failed without '$(3)'"; exit 1; \
	else echo "ok   $(1): fails with '$$(grep -m1 '$(3)' $(BAD_OUT)/$(1).log)'"; fi

# The source of dsp_clk_a high for 400 ps instead of half its period, in 1.6T only
# (the lane's SDC beside it, which the flat session reads too)
$(BAD_OUT)/short_high.sdc: constraints/fmap_top_m1600.sdc constraints/fmap_lane_m1600.sdc
	mkdir -p $(@D)
	cp constraints/fmap_lane_m1600.sdc $(@D)/fmap_lane_m1600.sdc
	sed 's/-period 888.89 \[get_ports dsp_clk_a\]/-period 888.89 -waveform {0 400} [get_ports dsp_clk_a]/' $< > $@
	grep -q 'waveform {0 400}' $@

# The lane netlist with one chain cut, and with one scan flop out of shift
$(BAD_OUT)/lane_cut.v: $(CHECK_LANE_NETLIST)
	mkdir -p $(@D)
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $< > $@
	! cmp -s $< $@
$(BAD_OUT)/lane_no_shift.v: $(CHECK_LANE_NETLIST)
	mkdir -p $(@D)
	sed '0,/\.SE([^)]*)/s//.SE(1'"'"'b0)/' $< > $@
	! cmp -s $< $@

# A session summary without its hold line
$(BAD_OUT)/summary_no_hold.txt:
	mkdir -p $(@D)
	printf 'ok   m800   slow  setup WNS     53.00 ps  TNS         0.00 ps\n' > $@

# Arrivals with a value that is no number
$(BAD_OUT)/arrivals_unparsed.tsv: tests/cases/clock_arrivals_bad.tsv
	mkdir -p $(@D)
	sed '3s/\t[0-9.]*\t/\tn.a.\t/' $< > $@
	! cmp -s $< $@

# The top's SDC beside a lane SDC that lacks the crossing that the flat
# session applies to the lanes
$(BAD_OUT)/lane_sdc/fmap_top_m1600.sdc: constraints/fmap_top_m1600.sdc constraints/fmap_lane_m1600.sdc
	mkdir -p $(@D)
	cp constraints/fmap_top_m1600.sdc $@
	sed '/-from \[get_clocks fec_clk\] -to \[get_clocks ring_clk\]/d' constraints/fmap_lane_m1600.sdc > $(@D)/fmap_lane_m1600.sdc
	! cmp -s constraints/fmap_lane_m1600.sdc $(@D)/fmap_lane_m1600.sdc

# A session whose listing has a line that does not read, misses its worst
# endpoint and one tributary output
$(BAD_OUT)/endpoints/fast/m1600/tributaries.tsv: $(CHECK_OUT)/flat/fast/m1600/tributaries.tsv
	mkdir -p $(@D)
	printf 'FAIL m1600  fast  setup WNS     -1.00 ps  TNS        -1.00 ps\nok   m1600  fast  hold  WNS      5.00 ps  TNS         0.00 ps\n' > $(@D)/summary.txt
	printf 'mode\tcorner\tcheck\tslack_ps\tendpoint\tcell\tend_clock\tstartpoint\tstart_clock\n' > $(@D)/endpoints.tsv
	printf 'm1600\tfast\tsetup\tn.a.\ttrib0_label[0]\tport\tdsp_clk_a\tu_xbar/QN\tdsp_clk_a\n' >> $(@D)/endpoints.tsv
	sed '$$d' $< > $@

# The lane's shift constraints with too little hold uncertainty from
# lane_clk to ring_clk
$(BAD_OUT)/lane_skew.sdc: constraints/fmap_lane_shift.sdc
	mkdir -p $(@D)
	sed 's/-hold [0-9]* -from \[get_clocks lane_clk\] -to \[get_clocks ring_clk\]/-hold 50 -from [get_clocks lane_clk] -to [get_clocks ring_clk]/' $< > $@
	! cmp -s $< $@

# Bad inputs of the gating check
# The target must fail on the last of them, an enable of dsp_clk_a that
# settles 700 ps after its flop's falling edge, past the next rising edge at
# its gate, and an enable of dsp_clk_b that changes with no clock-to-output
# delay, ahead of the falling edge at its gate. It fails with
#   FAIL clock gating: u_gate_a slow setup slack -...
# Before that, the mode's own constraints, a table without one of its rows
# and one with a slack that does not read must each fail.
$(BAD_OUT)/gating/late_enable.sdc: $(GATING_OUT)/fmap_top_gating.sdc
	mkdir -p $(@D)
	cp $< $@
	echo 'set_assigned_delay -cell -from [get_pins u_clk_switch.u_enable_a/CLK] -to [get_pins u_clk_switch.u_enable_a/QN] 700' >> $@
	echo 'set_assigned_delay -cell -from [get_pins u_clk_switch.u_enable_b/CLK] -to [get_pins u_clk_switch.u_enable_b/QN] 0' >> $@
$(BAD_OUT)/gating/missing.tsv: $(GATING_OUT)/slow/gating.tsv
	mkdir -p $(@D)
	sed '/^u_gate_b\tslow\thold\t/d' $< > $@
	! cmp -s $< $@
$(BAD_OUT)/gating/unparsed.tsv: $(GATING_OUT)/slow/gating.tsv
	mkdir -p $(@D)
	sed '2s/\t[-0-9.]*\t/\tn.a.\t/' $< > $@
	! cmp -s $< $@

clock-gating-bad: $(BAD_OUT)/gating/late_enable.sdc $(BAD_OUT)/gating/missing.tsv $(BAD_OUT)/gating/unparsed.tsv \
		$(GATING_OUT)/fast/gating.tsv
	@$(call must_fail,gating-case-analysis,$(call clock_gating,slow,constraints/fmap_top_m1600.sdc,$(BAD_OUT)/gating/case_analysis),FAIL clock gating: .*u_clk_switch.u_gate_a/B at slow)
	@$(call must_fail,gating-missing,python3 scripts/clock_gating.py $(BAD_OUT)/gating/missing.tsv $(GATING_OUT)/fast/gating.tsv,FAIL clock gating: no hold slack of u_gate_b at slow)
	@$(call must_fail,gating-unparsed,python3 scripts/clock_gating.py $(BAD_OUT)/gating/unparsed.tsv $(GATING_OUT)/fast/gating.tsv,FAIL clock gating: cannot read line 2 of)
	@$(call clock_gating,slow,$(BAD_OUT)/gating/late_enable.sdc,$(BAD_OUT)/gating/late_enable) \
	  > $(BAD_OUT)/gating/late_enable.log 2>&1 || { tail -5 $(BAD_OUT)/gating/late_enable.log; false; }
	@python3 scripts/clock_gating.py --corner slow $(BAD_OUT)/gating/late_enable/gating.tsv

checks-bad: $(BAD_OUT)/short_high.sdc $(BAD_OUT)/lane_skew.sdc $(BAD_OUT)/summary_no_hold.txt $(BAD_OUT)/endpoints/fast/m1600/tributaries.tsv $(BAD_OUT)/arrivals_unparsed.tsv \
		$(BAD_OUT)/lane_sdc/fmap_top_m1600.sdc \
		$(BAD_OUT)/lane_cut.v $(BAD_OUT)/lane_no_shift.v $(CHECK_OUT)/scan/lane.args $(NETLIST_CELLS)
	@$(call must_fail,flat-no-spef,$(call flat_timing,slow,m1600,constraints/fmap_top_m1600.sdc,$(BAD_OUT)/no_spef,$(BAD_OUT)/missing.spef),FAIL flat timing: .*missing.spef is missing)
	@$(call must_fail,flat-no-sdc,$(call flat_timing,slow,m1600,$(BAD_OUT)/missing.sdc,$(BAD_OUT)/no_sdc,$(CHECK_LANE_SPEF)),FAIL flat timing: .*missing.sdc is missing)
	@$(call must_fail,flat-lane-sdc,$(call flat_timing,slow,m1600,$(BAD_OUT)/lane_sdc/fmap_top_m1600.sdc,$(BAD_OUT)/lane_sdc/out,$(CHECK_LANE_SPEF)),FAIL flat timing: .*fmap_lane_m1600.sdc no longer holds)
	@$(call must_fail,flat-summary,$(call check_summary,slow,m800,$(BAD_OUT)/summary_no_hold.txt),FAIL flat timing: .*summary_no_hold.txt lacks the setup and hold lines)
	@$(call must_fail,endpoints-unparsed,python3 scripts/flat_endpoints.py $(BAD_OUT)/endpoints/fast/m1600,FAIL flat endpoints: cannot read line 2 of)
	@$(call must_fail,endpoints-incomplete,python3 scripts/flat_endpoints.py $(BAD_OUT)/endpoints/fast/m1600,FAIL flat endpoints: m1600 fast setup: WNS -1.00 ps but the listing.s worst is missing)
	@$(call must_fail,endpoints-tributaries,python3 scripts/flat_endpoints.py $(BAD_OUT)/endpoints/fast/m1600,FAIL flat endpoints: m1600 fast: 2055 tributary outputs listed)
	@$(call must_fail,lane-pin-skew,python3 scripts/lane_pin_skew.py --budgets $(BAD_OUT)/lane_skew.sdc $(filter %/shift/lane_pins.tsv,$(call flat_files,lane_pins.tsv)),FAIL lane pin skew: .*lane_clk to ring_clk needs)
	@$(call must_fail,insertion,python3 scripts/clock_insertion.py --mode m1600 tests/cases/clock_arrivals_bad.tsv,FAIL m1600 slow dsp_clk_a: insertion 652.0 ps over 600)
	@$(call must_fail,skew,python3 scripts/clock_insertion.py --mode m1600 tests/cases/clock_arrivals_bad.tsv,FAIL m1600 slow fec_clk: skew 131.0 ps over 100)
	@$(call must_fail,insertion-no-mode,python3 scripts/clock_insertion.py tests/cases/clock_arrivals_bad.tsv,FAIL m800 slow dsp_clk_b: no register has an arrival)
	@$(call must_fail,insertion-unparsed,python3 scripts/clock_insertion.py --mode m1600 $(BAD_OUT)/arrivals_unparsed.tsv,FAIL cannot read line 3 of)
	@$(call must_fail,clock-table-mode,python3 scripts/clock_table.py tests/cases/clock_arrivals_bad.tsv,FAIL clock table: no arrivals in m800 at slow)
	@$(call must_fail,clock-table-clock,python3 scripts/clock_table.py tests/cases/clock_table_bad.tsv,FAIL clock table: no register of scan_clk in shift at fast)
	@$(call must_fail,clock-table-unparsed,python3 scripts/clock_table.py $(BAD_OUT)/arrivals_unparsed.tsv,FAIL clock table: cannot read line 3 of)
	@$(call must_fail,pulse-width,$(call flat_timing,slow,m1600,$(BAD_OUT)/short_high.sdc,$(BAD_OUT)/short_high,$(CHECK_LANE_SPEF)) \
	  && python3 scripts/pulse_width.py --mode m1600 $(BAD_OUT)/short_high/lane_pins.tsv,FAIL m1600 slow u_lane0: pulse)
	@$(call must_fail,pulse-unparsed,sed '2s/\t[^\t]*$$//' $(BAD_OUT)/short_high/lane_pins.tsv > $(BAD_OUT)/lane_pins_unparsed.tsv \
	  && python3 scripts/pulse_width.py --mode m1600 $(BAD_OUT)/lane_pins_unparsed.tsv,FAIL cannot read line 2 of)
	@$(call must_fail,scan-cut,python3 scripts/scan_chains.py --top fmap_lane --chains 4 $(BAD_OUT)/lane_cut.v,FAIL chain [0-3]: no next chain elements)
	@$(call must_fail,scan-no-shift,$(call scan_shift,$(CHECK_OUT)/scan/lane.args,$(BAD_OUT)/lane_no_shift.v,$(BAD_OUT)/lane_no_shift.sim.log),chains do not shift)
