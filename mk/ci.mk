# Checks of every landing: make ci

CI_OUT := build/ci
CI_THREADS ?= 4
CI_SIGNOFF := build/signoff_ci
CI_PENDING := signoff/pending
CI_MODES := m1600 m800 shift
CI_ONLY := lock,design,bench,coverage

# Each step logs to its own file and the tally goes on past a failure.
ci_step = if { $(2); } > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "PASS $(1)"; echo pass >> $(CI_OUT)/tally; \
	else \
	  echo "FAIL $(1), last lines of $(CI_OUT)/$(1).log:"; tail -15 $(CI_OUT)/$(1).log | sed 's/^/    /'; \
	  echo fail >> $(CI_OUT)/tally; \
	fi

# A step that must fail on an input made bad on purpose, and say why
ci_must_fail = if { $(2); } > $(CI_OUT)/$(1).log 2>&1; then \
	  echo "FAIL $(1): the bad input passed"; echo fail >> $(CI_OUT)/tally; \
	elif ! grep -q '$(3)' $(CI_OUT)/$(1).log; then \
	  echo "FAIL $(1): the bad input failed without '$(3)'"; echo fail >> $(CI_OUT)/tally; \
	else \
	  echo "PASS $(1): the bad input fails"; echo pass >> $(CI_OUT)/tally; \
	fi

# The top reads views of the placed lane here, since CI does not route it.
CI_LANE_VIEWS = LANE_VIEWS=$(CI_OUT)/lane_views LANE_VIEW_DB=$(LANE_RESULTS)/3_3_place_gp.odb LANE_VIEW_PARASITICS=placement

bench_passed = python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' $(1)

# Constraint, macro and supply reports of the placed lane in one mode
ci_placed_report = CHECK_DB=$(abspath $(LANE_RESULTS))/3_3_place_gp.odb CHECK_SDC=$(abspath $(2)) \
	CHECK_LIBS='$(LANE_SLOW_LIB_FILES)' $(call pnr_script,scripts/placed_checks.tcl) > $(1)

.PHONY: ci
ci:
	@rm -rf $(CI_OUT) && mkdir -p $(CI_OUT) && : > $(CI_OUT)/tally

	@# Sources and bench, then mutants once the bench passes
	@$(call ci_step,signoff-top,signoff run signoff/fmap_top.toml --only $(CI_ONLY) -j $(CI_THREADS) --out $(CI_SIGNOFF)/top)
	@$(call ci_step,signoff-lane,signoff run signoff/fmap_lane.toml --only $(CI_ONLY) -j $(CI_THREADS) --out $(CI_SIGNOFF)/lane)
	@if $(call bench_passed,$(CI_SIGNOFF)/top/report.json); then \
	  $(call ci_step,mutants-top,signoff run signoff/fmap_top.toml --only mutants -j $(CI_THREADS) --out $(CI_SIGNOFF)/top_mutants); \
	  $(call ci_step,mutants-lane,signoff run signoff/fmap_lane.toml --only mutants -j $(CI_THREADS) --out $(CI_SIGNOFF)/lane_mutants); \
	else \
	  echo "skip mutants: the bench does not pass yet"; \
	fi

	@# Lane through global placement, and its own reports in every mode
	@$(call ci_step,place-lane,$(MAKE) --no-print-directory place-lane)
	@$(call ci_step,placed-reports-lane,true $(foreach mode,$(CI_MODES),&& $(call ci_placed_report,$(CI_OUT)/placed_$(mode).rpt,constraints/fmap_lane_$(mode).sdc)) \
	  && python3 scripts/check_flow_reports.py --level lane --pending $(CI_PENDING) $(foreach mode,$(CI_MODES),$(CI_OUT)/placed_$(mode).rpt))
	@sed 's/\[get_ports cal_\*\]/[get_ports cal_none*]/' constraints/fmap_lane_m1600.sdc > $(CI_OUT)/unmatched.sdc
	@$(call ci_must_fail,placed-reports-bad,$(call ci_placed_report,$(CI_OUT)/placed_bad.rpt,$(CI_OUT)/unmatched.sdc) \
	  && python3 scripts/check_flow_reports.py --level lane $(CI_OUT)/placed_bad.rpt,FAIL .*constraints: .*cal_none)

	@# Equivalence of the placed lane's netlist with the RTL
	@$(call ci_step,equiv-lane,$(MAKE) --no-print-directory equiv-lane)

	@# Constraints of each level before routing
	@$(call ci_step,early-lane,signoff run signoff/fmap_lane.toml --early $(LANE_PLACED)/fmap_lane.def -j $(CI_THREADS) --out $(CI_SIGNOFF)/lane_early)
	@$(call ci_step,views-lane,$(MAKE) --no-print-directory views-lane $(CI_LANE_VIEWS))
	@$(call ci_step,synth-top,$(MAKE) --no-print-directory synth-top $(CI_LANE_VIEWS))
	@# The top is placed so that its early run sees the scan chains' head
	@# latches, which the layout adds and one of its bounds is for.
	@$(call ci_step,place-top,$(MAKE) --no-print-directory place-top $(CI_LANE_VIEWS))
	@$(call ci_step,early-top,signoff run signoff/fmap_top.toml --early $(TOP_PLACED)/fmap_top.def -D lane_views=$(CI_OUT)/lane_views \
	  -j $(CI_THREADS) --out $(CI_SIGNOFF)/top_early)

	@# Floorplan, scan and cell flavour targets
	@$(call ci_step,floorplan-lane,python3 scripts/check_floorplan.py --level lane --def $(LANE_PLACED)/fmap_lane.def \
	  --config $(LANE_CONFIG) --netlist $(LANE_NETLIST) --pending $(CI_PENDING))
	@$(call ci_must_fail,floorplan-bad,python3 scripts/check_floorplan.py --level lane --def tests/cases/floorplan_bad.def \
	  --config tests/cases/floorplan_bad.mk --netlist tests/cases/floorplan_bad.v,FAIL pins: .*in_valid on the south edge)
	@$(call ci_step,slvt,python3 scripts/check_slvt.py $(LANE_NETLIST) $(TOP_NETLIST))
	@$(call ci_must_fail,slvt-bad,python3 scripts/check_slvt.py tests/cases/slvt_bad.v,FAIL tests/cases/slvt_bad.v: 50.0% SLVT)

	@passed=$$(grep -c pass $(CI_OUT)/tally); failed=$$(grep -c fail $(CI_OUT)/tally); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
