# Testbench of ECO 1 on the patched RTL and on routed netlists

ECO1_SIM := $(ECO1)/sim
ECO1_GOLDEN := $(ECO1_SRC)/tests/cases/fmap_golden.hex
ECO1_RUNS ?= $(SIM_RUNS) mapping.1.0

.PHONY: eco1-sim eco1-sim-netlist eco1-sim-release

# Golden vectors
# The copy of the release's vectors is replaced by the patched model's, so
# that the patched bench never reads the release's mapping.
eco1-src: $(ECO1_GOLDEN)
$(ECO1_GOLDEN): $(ECO1_SRC)/patched
	cd $(ECO1_SRC) && python3 model/fmap_model.py golden -o tests/cases/fmap_golden.hex

# Patched bench on the patched RTL
$(ECO1_SIM)/files.f: $(ECO1_SRC)/patched
	mkdir -p $(@D)
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' $(ECO1_SRC)/rtl/files.f > $@

ECO1_TB := $(addprefix $(ECO1_SRC)/tb/,fmap_tb_pkg.sv fmap_lane_expect_pkg.sv fmap_top_tb.sv)
ECO1_RTL_BENCH := models/fakeram7_64x256.sv -f $(ECO1_SIM)/files.f $(ECO1_TB) $(RTL_CELLS)

eco1-sim: $(ECO1_GOLDEN) $(ECO1_SIM)/files.f $(RTL_CELLS)
	@$(call bench_runs,$(ECO1_RTL_BENCH),$(ECO1_SIM)/rtl,$(ECO1_RUNS))

# Patched bench on routed netlists, each given as "TOP.v LANE.v"
ECO1_NETLIST ?= $(ECO1)/top/results/asap7/fmap_top/base/6_final.v $(LANE_VIEWS)/fmap_lane.v
ECO1_RELEASE_NETLIST ?= $(TOP_BUILD)/results/asap7/fmap_top/base/6_final.v $(LANE_VIEWS)/fmap_lane.v
ECO1_NETLIST_RUNS ?= $(ECO1_RUNS)

eco1_netlist_bench = -nospecify $(NETLIST_CELLS) models/fakeram7_64x256.sv $(1) $(ECO1_TB) $(PULSE_METER)

eco1-sim-netlist: $(ECO1_GOLDEN) $(NETLIST_CELLS)
	@for netlist in $(ECO1_NETLIST); do test -f $$netlist || { echo "eco1-sim-netlist: no $$netlist"; exit 1; }; done
	@$(call bench_runs,$(call eco1_netlist_bench,$(ECO1_NETLIST)),$(ECO1_SIM)/netlist,$(ECO1_NETLIST_RUNS))

# Release 1.2 under the patched bench
# Every run must fail, and each on the identifier or on the mapping, which
# shows that the bench sees both changes. The mapping run must also fail on
# the mapping itself, since the identifier alone fails every run. The RTL
# form needs no layout, so CI runs it.
ECO1_MISMATCH := ID mismatch\|mapping mismatch

# $(call eco1_must_fail,NAME,BENCH,LOGDIR)
eco1_must_fail = $(call bench_runs,$(2),$(3),$(ECO1_NETLIST_RUNS)) \
	  && { echo "$(1): every run passes on release 1.2"; exit 1; }; \
	wrong=""; \
	for run in $(ECO1_NETLIST_RUNS); do \
	  log=$(3)/$$run.log; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "FAIL $$run: passes on release 1.2"; wrong="$$wrong $$run"; \
	  elif ! grep -q '$(ECO1_MISMATCH)' $$log; then \
	    echo "FAIL $$run: fails without an ID or mapping mismatch, see $$log"; wrong="$$wrong $$run"; \
	  else \
	    echo "ok   $$run: $$(grep -c 'ID mismatch' $$log) ID and $$(grep -c 'mapping mismatch' $$log) mapping mismatches printed"; \
	    grep -m1 'ID mismatch' $$log | sed 's/^/       /'; \
	    grep -m1 'mapping mismatch' $$log | sed 's/^/       /'; \
	  fi; \
	  case $$run in mapping.*) \
	    grep -q 'mapping mismatch' $$log || { echo "FAIL $$run: no mapping mismatch"; wrong="$$wrong $$run"; };; \
	  esac; \
	done; \
	test -z "$$wrong" && echo "$(1): every run fails on release 1.2 with an ID or mapping mismatch"

.PHONY: eco1-sim-release-rtl
eco1-sim-release: $(ECO1_GOLDEN) $(NETLIST_CELLS)
	@for netlist in $(ECO1_RELEASE_NETLIST); do test -f $$netlist || { echo "eco1-sim-release: no $$netlist"; exit 1; }; done
	@$(call eco1_must_fail,eco1-sim-release,$(call eco1_netlist_bench,$(ECO1_RELEASE_NETLIST)),$(ECO1_SIM)/release)

eco1-sim-release-rtl: $(ECO1_GOLDEN) $(RTL_CELLS)
	@$(call eco1_must_fail,eco1-sim-release-rtl,models/fakeram7_64x256.sv -f rtl/files.f $(ECO1_TB) $(RTL_CELLS),$(ECO1_SIM)/release_rtl)
