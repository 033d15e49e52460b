# Simulation with poppy, and with verilator as the sign-off command runs the bench

SIM_BUILD ?= build/sim
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.88889
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Bench runs, named test.seed.fec_phase_ps. The sign-off's twelve are those
# of design.json, which leaves out rate_round_trip.
SIM_RUNS ?= workload.1.0 m800.1.0 rate_change.1.0 rate_round_trip.1.0 reset_fec.1.300 reset_dsp.1.0 \
	reset_ring.1.0 framing.1.0 sync.1.0 regs.1.0 stalls.1.0 stalls.2.700 mapping.1.0

# The kit ships Verilog for its RVT cells only. The LVT and SLVT models are
# run-time copies with the flavour renamed, and with the UDPs and their
# include guards renamed too, so that every flavour can be read at once.
KIT_GROUPS := SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020

$(SIM_BUILD)/cells/lvt_%.v: $(KIT_VERILOG)/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/\baltos_/lvt_altos_/g' -e 's/_udp_def_altos/_udp_def_lvt_altos/g' $< > $@

$(SIM_BUILD)/cells/slvt_%.v: $(KIT_VERILOG)/asap7sc7p5t_%.v
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e 's/\baltos_/slvt_altos_/g' -e 's/_udp_def_altos/_udp_def_slvt_altos/g' $< > $@

RTL_CELLS := $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(addprefix $(SIM_BUILD)/cells/lvt_,$(addsuffix .v,SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020))
NETLIST_CELLS := $(addprefix $(KIT_VERILOG)/asap7sc7p5t_,$(addsuffix .v,$(KIT_GROUPS))) \
	$(foreach flavour,lvt slvt,$(addprefix $(SIM_BUILD)/cells/$(flavour)_,$(addsuffix .v,$(KIT_GROUPS))))

# verilator cannot read the kit's sequential UDPs, so it takes our own models
# of the few sequential cells that the RTL instantiates.
VERILATOR_CELLS := tb/kit_seq_cells.v $(filter-out %SEQ_RVT_TT_220101.v,$(filter $(SIM_BUILD)/%,$(RTL_CELLS)))

POPPY := poppy sim --timescale 1ns/1ps --threads $(SIM_THREADS)
VERILATOR := verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# $(call sim_check,LOG,NAME) passes when the log ends in BENCH PASS
sim_check = if tail -n 1 $(1) | grep -qx 'BENCH PASS'; then echo "$(2): pass"; \
	else echo "$(2): FAIL, see $(1)"; exit 1; fi

# $(call bench_passed,LOG,STATUS) is true when the simulator exited with 0
# and the bench printed BENCH PASS and no BENCH FAIL. The last line is not
# used, because the pulse meter reports after the bench has finished.
bench_passed = test $(2) -eq 0 && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

# $(call bench_runs,FILES,LOGDIR,RUNS) runs fmap_top_tb once for each run
bench_runs = mkdir -p $(2); failed=""; for run in $(3); do \
	  set -- $$(echo $$run | tr . ' '); \
	  log=$(2)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) $(1) --top fmap_top_tb --seed $$2 \
	    +test=$$1 +seed=$$2 +fec_phase_ps=$$3 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  took=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	  if $(call bench_passed,$$log,$$status); then echo "$$run: pass in $$took s"; \
	  else echo "$$run: FAIL, see $$log"; failed="$$failed $$run"; fi; \
	done; test -z "$$failed"

RTL_BENCH := -f tb/fmap_top_tb.f $(RTL_CELLS)
PULSE_METER := tb/fmap_pulse_meter.sv tb/fmap_pulse_bind.sv
PULSE_BENCH := $(RTL_BENCH) $(PULSE_METER)
NETLIST_BENCH = -nospecify $(NETLIST_CELLS) models/fakeram7_64x256.sv $(PULSE_NETLIST) \
	tb/fmap_tb_pkg.sv tb/fmap_lane_expect_pkg.sv tb/fmap_top_tb.sv $(PULSE_METER)

.PHONY: sim sim-verilator sim-workload sim-pulse sim-pulse-netlist sim-pulse-bad sim-xcheck sim-xcheck-bad

sim: $(RTL_CELLS)
	@$(call bench_runs,$(RTL_BENCH),$(SIM_BUILD)/poppy,$(SIM_RUNS))

$(SIM_BUILD)/verilator/Vfmap_top_tb: $(wildcard rtl/*.sv models/*.sv tb/*.sv tb/*.v tb/*.f) rtl/files.f $(RTL_CELLS)
	mkdir -p $(SIM_BUILD)/verilator
	$(VERILATOR) --top-module fmap_top_tb -Mdir $(SIM_BUILD)/verilator/obj \
	  $(VERILATOR_CELLS) -f tb/fmap_top_tb.f > $(SIM_BUILD)/verilator/build.log 2>&1
	cp $(SIM_BUILD)/verilator/obj/Vfmap_top_tb $@

sim-verilator: $(SIM_BUILD)/verilator/Vfmap_top_tb
	@failed=""; total=0; for run in $(SIM_RUNS); do \
	  set -- $$(echo $$run | tr . ' '); \
	  log=$(SIM_BUILD)/verilator/$$run.log; \
	  start=$$(date +%s%N); \
	  $< +test=$$1 +seed=$$2 +fec_phase_ps=$$3 +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  took=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); total=$$(awk "BEGIN { printf \"%.2f\", $$total + $$took }"); \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$run: pass in $$took s"; \
	  else echo "$$run: FAIL, see $$log"; failed="$$failed $$run"; fi; \
	done; echo "all runs: $$total s"; test -z "$$failed"

sim-workload: $(RTL_CELLS)
	mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) -f tb/fmap_top_tb.f $(RTL_CELLS) --top fmap_top_tb --seed 1 \
	  +test=workload +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/poppy/workload.log 2>&1 || true
	@grep '^FIGURE' $(SIM_BUILD)/poppy/workload.log || { echo "workload: no FIGURE line"; exit 1; }
	@$(call sim_check,$(SIM_BUILD)/poppy/workload.log,workload)

# Rate change 1.6T -> 800G -> 1.6T with traffic and the reference model,
# and the ring reset in 800G, with the pulse meter bound into fmap_top on
# the clock pins of every lane. The sign-off bench never compiles the meter,
# because the meter reaches into the design. The netlist run takes the top's
# and the lane's netlists: make sim-pulse-netlist PULSE_NETLIST="top.v lane.v"
PULSE_RUNS ?= rate_round_trip.1.0 reset_ring.1.0

pulse_report = for run in $(PULSE_RUNS); do \
	  grep -h '^u_lane[0-9]\.lane_clk: \|pins of all lanes' $(1)/$$run.log | sed "s/^/$$run: /"; done

sim-pulse: $(RTL_CELLS)
	@$(call bench_runs,$(PULSE_BENCH),$(SIM_BUILD)/poppy/pulse,$(PULSE_RUNS)); \
	  status=$$?; $(call pulse_report,$(SIM_BUILD)/poppy/pulse); exit $$status

sim-pulse-netlist: $(NETLIST_CELLS)
	test -n "$(PULSE_NETLIST)"
	@$(call bench_runs,$(NETLIST_BENCH),$(SIM_BUILD)/poppy/pulse_netlist,$(PULSE_RUNS)); \
	  status=$$?; $(call pulse_report,$(SIM_BUILD)/poppy/pulse_netlist); exit $$status

# Bad inputs of the rate change on the RTL, each of which must fail with its
# own message: a pulse limit above the real 445 ps high phase, and one
# expected word of the first data frame after the return to 1.6T inverted.
PULSE_BAD := $(SIM_BUILD)/poppy/pulse_bad

# $(call pulse_must_fail,NAME,PLUSARGS,MESSAGE)
pulse_must_fail = $(POPPY) $(PULSE_BENCH) --top fmap_top_tb --seed 1 +test=rate_round_trip +seed=1 \
	  +period_ns=$(SIM_PERIOD_NS) $(2) > $(PULSE_BAD)/$(1).log 2>&1; \
	status=$$?; \
	if $(call bench_passed,$(PULSE_BAD)/$(1).log,$$status); then echo "FAIL $(1): the bad input passed"; exit 1; \
	elif ! grep -q '$(3)' $(PULSE_BAD)/$(1).log; then echo "FAIL $(1): failed without '$(3)'"; exit 1; \
	else echo "ok   $(1): fails with '$$(grep -m1 '$(3)' $(PULSE_BAD)/$(1).log)'"; fi

sim-pulse-bad: $(RTL_CELLS)
	@mkdir -p $(PULSE_BAD)
	@$(call pulse_must_fail,pulse-limit,+min_pulse_ps=446,lane_clk: high pulse of 445 ps)
	@$(call pulse_must_fail,model-word,+corrupt_frame=7,lane 0 superframe .* (word 1): .*expected)

sim-xcheck: $(RTL_CELLS)
	mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) -f tb/fmap_xcheck_tb.f $(RTL_CELLS) --top fmap_xcheck_tb --seed 1 \
	  > $(SIM_BUILD)/poppy/xcheck.log 2>&1 || true
	@$(call sim_check,$(SIM_BUILD)/poppy/xcheck.log,xcheck)

# The same run on a copy of the RTL whose ring head leaves reset_done
# unknown in reset, which makes ring_in_ready unknown for a cycle after the
# ring reset. It must fail.
XCHECK_BAD := $(SIM_BUILD)/xcheck_bad
sim-xcheck-bad: $(RTL_CELLS)
	rm -rf $(XCHECK_BAD) && mkdir -p $(XCHECK_BAD)/poppy
	cp -r rtl $(XCHECK_BAD)/
	sed -i "s/reset_done <= 1'b0;/reset_done <= 1'bx;/" $(XCHECK_BAD)/rtl/fmap_ring_head.sv
	grep -q "reset_done <= 1'bx;" $(XCHECK_BAD)/rtl/fmap_ring_head.sv
	sed 's|^rtl/|$(XCHECK_BAD)/rtl/|' rtl/files.f > $(XCHECK_BAD)/files.f
	$(POPPY) models/fakeram7_64x256.sv -f $(XCHECK_BAD)/files.f tb/fmap_xcheck_tb.sv $(RTL_CELLS) --top fmap_xcheck_tb --seed 1 \
	  > $(XCHECK_BAD)/poppy/xcheck.log 2>&1 || true
	@$(call sim_check,$(XCHECK_BAD)/poppy/xcheck.log,xcheck)

# Acceptance at each depth of the sizing study
# Each depth runs the workload from a copy of the RTL with another default
# (the top never overrides the lane's parameter), at fec_clk phases spread
# over one lane period.
SIZING_DEPTHS ?= 5 6 7
SIZING_PHASES ?= 0 100 200 300 400 500 600 700 800 900

$(SIM_BUILD)/sizing/depth%/Vfmap_top_tb: $(wildcard rtl/*.sv models/*.sv tb/*.sv tb/*.v tb/*.f) rtl/files.f $(RTL_CELLS)
	rm -rf $(@D) && mkdir -p $(@D)/rtl
	cp $$(cat rtl/files.f) $(@D)/rtl/
	sed -i -E 's/(parameter int DEPTH = )[0-9]+/\1$*/' $(@D)/rtl/fmap_lane.sv
	grep -q 'parameter int DEPTH = $*' $(@D)/rtl/fmap_lane.sv
	sed 's|^rtl/|$(@D)/rtl/|' rtl/files.f > $(@D)/files.f
	$(VERILATOR) --top-module fmap_top_tb -Mdir $(@D)/obj $(VERILATOR_CELLS) models/fakeram7_64x256.sv \
	  -f $(@D)/files.f tb/fmap_tb_pkg.sv tb/fmap_lane_expect_pkg.sv tb/fmap_top_tb.sv > $(@D)/build.log 2>&1
	cp $(@D)/obj/Vfmap_top_tb $@

.PHONY: sim-sizing
sim-sizing: $(foreach depth,$(SIZING_DEPTHS),$(SIM_BUILD)/sizing/depth$(depth)/Vfmap_top_tb)
	@for depth in $(SIZING_DEPTHS); do \
	  for phase in $(SIZING_PHASES); do \
	    log=$(SIM_BUILD)/sizing/depth$$depth/workload.$$phase.log; \
	    $(SIM_BUILD)/sizing/depth$$depth/Vfmap_top_tb +test=workload +seed=1 +fec_phase_ps=$$phase \
	      +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    figure=$$(sed -n 's/^FIGURE ingress_accept_pct //p' $$log); \
	    verdict=$$(grep -qx 'BENCH PASS' $$log && echo pass || echo FAIL); \
	    echo "depth $$depth phase $$phase ps: $${figure:-none} % ($$verdict)"; \
	  done; \
	done
