# Checks of every landing: make ci

CI_OUT := build/ci
CI_SIGNOFF := build/signoff_ci
CI_PENDING := signoff/pending
CI_MODES := m1600 m800 shift
CI_ONLY := lock,design,bench,coverage

# Three chains of steps run side by side, each with its threads pinned so
# that together they fit the machine's 15 cores: the layout of both levels
# on the flow's own PNR_CORES (8), the top's bench and mutants on 4, and the
# lane's bench, mutants and placed checks on 3. Synthesis keeps its own 4
# threads, inside the layout chain's 8. The four-state simulation and the
# bad inputs of the own checks open the lane chain.
CI_CHAINS := 3
CI_TOP_THREADS ?= 4
CI_LANE_THREADS ?= 3

# A step's own make runs outside the chains' job slots, so that it never
# starts targets side by side.
ci_make = MAKEFLAGS= $(MAKE) --no-print-directory $(MAKEOVERRIDES)

# Steps after place-lane take the lane's netlist and placed database as they
# are. Without -o each make would check their content stamps again, and two
# chains rewriting one stamp at the same time can fail a step or start a
# rebuild of the placement under another step.
CI_LANE_BUILT = -o $(LANE_NETLIST) -o $(LANE_RESULTS)/3_3_place_gp.odb

# Each step logs to its own file, and its result and time go to the tally,
# which goes on past a failure.
ci_tally = seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $(1) $$seconds" >> $(CI_OUT)/tally; \
	printf '%s %s (%dm%02ds)%s\n' $$result $(1) $$((seconds / 60)) $$((seconds % 60)) "$$note"; \
	if [ $$result = FAIL ]; then tail -15 $(CI_OUT)/$(1).log | sed 's/^/    /'; fi

ci_step = start=$$(date +%s); \
	if { $(2); } > $(CI_OUT)/$(1).log 2>&1; then result=PASS note=; \
	else result=FAIL note=", last lines of $(CI_OUT)/$(1).log:"; fi; \
	$(call ci_tally,$(1))

# A step that must fail on an input made bad on purpose, and say why
ci_must_fail = start=$$(date +%s); \
	if { $(2); } > $(CI_OUT)/$(1).log 2>&1; then result=FAIL note=": the bad input passed"; \
	elif ! grep -q '$(3)' $(CI_OUT)/$(1).log; then result=FAIL note=": the bad input failed without '$(3)'"; \
	else result=PASS note=": the bad input fails"; fi; \
	$(call ci_tally,$(1))

# Mutants run once the level's bench passes, and count as failed otherwise.
ci_bench_passed = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' $(1)
ci_mutants = if $(call ci_bench_passed,$(CI_SIGNOFF)/$(1)/report.json); then \
	  $(call ci_step,mutants-$(1),signoff run signoff/fmap_$(1).toml --only mutants -j $(2) --out $(CI_SIGNOFF)/$(1)_mutants); \
	else \
	  echo "FAIL mutants-$(1): not run, the bench does not pass"; echo "FAIL mutants-$(1) 0" >> $(CI_OUT)/tally; \
	fi

# The top reads views of the placed lane here, since CI does not route it.
CI_LANE_VIEWS = LANE_VIEWS=$(CI_OUT)/lane_views LANE_VIEW_DB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_VIEW_PARASITICS=placement

# Constraint, macro and supply reports of the placed lane in one mode
ci_placed_report = CHECK_DB=$(abspath $(LANE_RESULTS))/3_3_place_gp.odb CHECK_SDC=$(abspath $(2)) \
	CHECK_LIBS='$(LANE_SLOW_LIB_FILES)' $(call pnr_script,scripts/placed_checks.tcl) > $(1)

CI_STEPS := place-lane views-lane synth-top place-top early-top \
	signoff-top mutants-top equiv-lane clock-gating clock-gating-bad \
	floorplan-bad slvt-bad exceptions-bad signoff-lane mutants-lane placed-reports-lane placed-reports-bad \
	early-lane floorplan-lane slvt \
	xcheck xcheck-bad spares-check-bad signoff-spares floorplan-top floorplan-top-bad

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT) && : > $(CI_OUT)/tally
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going --jobs=$(CI_CHAINS) --output-sync=target ci-steps; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "the steps took $$((seconds / 60))m$$((seconds % 60))s"; \
	passed=$$(grep -c '^PASS' $(CI_OUT)/tally); failed=$$(grep -c '^FAIL' $(CI_OUT)/tally); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$status -eq 0

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Layout chain
# The lane through global placement, its views, and the top through
# placement. The top is placed so that its early run sees the scan chains'
# head latches, which the layout adds and one of its bounds is for.
ci-place-lane:
	@$(call ci_step,place-lane,$(ci_make) place-lane)
ci-views-lane: ci-place-lane
	@$(call ci_step,views-lane,$(ci_make) $(CI_LANE_BUILT) views-lane $(CI_LANE_VIEWS))
ci-synth-top: ci-views-lane
	@$(call ci_step,synth-top,$(ci_make) $(CI_LANE_BUILT) synth-top $(CI_LANE_VIEWS))
ci-place-top: ci-synth-top
	@$(call ci_step,place-top,$(ci_make) $(CI_LANE_BUILT) place-top $(CI_LANE_VIEWS))
ci-early-top: ci-place-top
	@$(call ci_step,early-top,signoff run signoff/fmap_top.toml --early $(TOP_PLACED)/fmap_top.def -D lane_views=$(CI_OUT)/lane_views \
	  -j $(PNR_CORES) --out $(CI_SIGNOFF)/top_early)

# The configurations with spares read, with their lock and design
ci-signoff-spares: ci-early-top
	@$(call ci_step,signoff-lane_spares,signoff run signoff/fmap_lane_spares.toml --only lock,design -j $(PNR_CORES) \
	  --out $(CI_SIGNOFF)/lane_spares)
	@$(call ci_step,signoff-top_spares,signoff run signoff/fmap_top_spares.toml --only lock,design -j $(PNR_CORES) \
	  --out $(CI_SIGNOFF)/top_spares)

# The top's floorplan and scan targets on its placed DEF, and on a copy with
# one bank mirrored, so that its pins face away from its lane
ci-floorplan-top: ci-signoff-spares
	@$(call ci_step,floorplan-top,python3 scripts/check_floorplan.py --level top --def $(TOP_PLACED)/fmap_top.def \
	  --config $(TOP_CONFIG) --netlist $(TOP_NETLIST) --lef $(CI_OUT)/lane_views/fmap_lane.lef --pending $(CI_PENDING))
ci-floorplan-top-bad: ci-floorplan-top
	@$(call ci_must_fail,floorplan-top-bad,sed 's/^\( *- u_bank3_b\.u_sram fakeram7_64x256 + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/' \
	  $(TOP_PLACED)/fmap_top.def > $(CI_OUT)/floorplan_top_bad.def && ! cmp -s $(TOP_PLACED)/fmap_top.def $(CI_OUT)/floorplan_top_bad.def \
	  && python3 scripts/check_floorplan.py --level top --def $(CI_OUT)/floorplan_top_bad.def --config $(TOP_CONFIG) \
	  --lef $(CI_OUT)/lane_views/fmap_lane.lef,FAIL macros/banks: u_bank3_b.u_sram is FN)

# Top chain
# The lane's equivalence runs last here, because its proof takes four
# threads.
ci-signoff-top:
	@$(call ci_step,signoff-top,signoff run signoff/fmap_top.toml --only $(CI_ONLY) -j $(CI_TOP_THREADS) --out $(CI_SIGNOFF)/top)
ci-mutants-top: ci-signoff-top
	@$(call ci_mutants,top,$(CI_TOP_THREADS))
ci-equiv-lane: ci-mutants-top ci-place-lane
	@$(call ci_step,equiv-lane,$(ci_make) PNR_CORES=$(CI_TOP_THREADS) $(CI_LANE_BUILT) equiv-lane)

# The clock switch's gating checks on the placed top, and their bad inputs
ci_gating = $(ci_make) CHECK_STAGE=placed CHECK_THREADS=$(CI_TOP_THREADS) $(CI_LANE_BUILT) -o $(TOP_RESULTS)/3_3_place_gp.odb \
	$(1) $(CI_LANE_VIEWS)
ci-clock-gating: ci-equiv-lane ci-place-top
	@$(call ci_step,clock-gating,$(call ci_gating,clock-gating))
ci-clock-gating-bad: ci-clock-gating
	@$(call ci_must_fail,clock-gating-bad,$(call ci_gating,clock-gating-bad),FAIL clock gating: u_gate_a slow setup slack -)

# Lane chain
# No control output may be unknown after reset, and a copy of the RTL with
# one reset taken out must fail that.
ci-xcheck:
	@$(call ci_step,xcheck,$(ci_make) SIM_THREADS=$(CI_LANE_THREADS) sim-xcheck)
ci-xcheck-bad: ci-xcheck
	@$(call ci_must_fail,xcheck-bad,$(ci_make) SIM_THREADS=$(CI_LANE_THREADS) sim-xcheck-bad,xcheck: FAIL)
# The spare check and report must fail on their committed bad inputs.
ci-spares-check-bad: ci-xcheck-bad
	@$(call ci_step,spares-check-bad,$(ci_make) spares-check-bad)
ci-floorplan-bad: ci-spares-check-bad
	@$(call ci_must_fail,floorplan-bad,python3 scripts/check_floorplan.py --level lane --def tests/cases/floorplan_bad.def \
	  --config tests/cases/floorplan_bad.mk --netlist tests/cases/floorplan_bad.v,FAIL pins: .*in_valid on the south edge)
ci-slvt-bad: ci-floorplan-bad
	@$(call ci_must_fail,slvt-bad,python3 scripts/check_slvt.py tests/cases/slvt_bad.v,FAIL tests/cases/slvt_bad.v: 50.0% SLVT)
ci-exceptions-bad: ci-slvt-bad
	@$(call ci_must_fail,shift-exceptions-bad,$(ci_make) shift-exceptions-bad,FAIL shift_case shift: 2 of 4 excepted pins do not qualify and 1 of 3 scan cells have SE not at 1)
ci-signoff-lane: ci-exceptions-bad
	@$(call ci_step,signoff-lane,signoff run signoff/fmap_lane.toml --only $(CI_ONLY) -j $(CI_LANE_THREADS) --out $(CI_SIGNOFF)/lane)
ci-mutants-lane: ci-signoff-lane
	@$(call ci_mutants,lane,$(CI_LANE_THREADS))

# Placed lane's own reports in every mode, its constraints before routing,
# and the floorplan, scan and cell flavour targets
ci-placed-reports-lane ci-placed-reports-bad: private PNR_CORES := $(CI_LANE_THREADS)
ci-placed-reports-lane: ci-mutants-lane ci-place-lane
	@$(call ci_step,placed-reports-lane,true $(foreach mode,$(CI_MODES),&& $(call ci_placed_report,$(CI_OUT)/placed_$(mode).rpt,constraints/fmap_lane_$(mode).sdc)) \
	  && python3 scripts/check_flow_reports.py --level lane --pending $(CI_PENDING) $(foreach mode,$(CI_MODES),$(CI_OUT)/placed_$(mode).rpt))
ci-placed-reports-bad: ci-placed-reports-lane
	@sed 's/\[get_ports cal_\*\]/[get_ports cal_none*]/' constraints/fmap_lane_m1600.sdc > $(CI_OUT)/unmatched.sdc
	@$(call ci_must_fail,placed-reports-bad,$(call ci_placed_report,$(CI_OUT)/placed_bad.rpt,$(CI_OUT)/unmatched.sdc) \
	  && python3 scripts/check_flow_reports.py --level lane $(CI_OUT)/placed_bad.rpt,FAIL .*constraints: .*cal_none)
ci-early-lane: ci-placed-reports-bad
	@$(call ci_step,early-lane,signoff run signoff/fmap_lane.toml --early $(LANE_PLACED)/fmap_lane.def -j $(CI_LANE_THREADS) \
	  --out $(CI_SIGNOFF)/lane_early)
ci-floorplan-lane: ci-early-lane
	@$(call ci_step,floorplan-lane,python3 scripts/check_floorplan.py --level lane --def $(LANE_PLACED)/fmap_lane.def \
	  --config $(LANE_CONFIG) --netlist $(LANE_NETLIST) --pending $(CI_PENDING))
ci-slvt: ci-floorplan-lane ci-synth-top
	@$(call ci_step,slvt,python3 scripts/check_slvt.py $(LANE_NETLIST) $(TOP_NETLIST))
