# mitiaro-fmap: frame mapper and interleaver
#
#   make test      the checks of every landing (as CI runs them)
#   make sim       every testbench run on the RTL
#   make place     both levels through global placement, with pictures
#   make checks    flat timing, clock insertion, pulse width and scan shift
#   make signoff   release 1.4: both levels of release 1.2 to GDS, ECO 1 on
#                  the top, spare cells on both, the sign-off of each level
#                  with spares, the own checks, the spare report and check,
#                  and the hand-off views and their check
#   make signoff-release-1.2, make signoff-eco1
#                  the whole sign-off of release 1.2 and of ECO 1 (release
#                  1.3), with their own checks and hand-off
#   make all       simulation, both levels placed, views and pictures

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/sim.mk
# Scripts that both levels run stand in flow/common, with the level as a
# parameter; this is the timing session that several of them open.
COMMON_SESSION := flow/common/level.tcl flow/common/timing_session.tcl

include mk/lane.mk
include mk/top.mk
include mk/ci.mk
include mk/checks.mk
include mk/exceptions.mk
-include mk/docs.mk
-include mk/handoff.mk
# ECOs on the released layout, one folder each
include $(sort $(wildcard eco/*/eco.mk))
# Release 1.4: spare cells on both routed levels
include spares/spares.mk

.PHONY: all test place signoff
all: sim sim-pulse sim-xcheck place

test: ci

place: place-lane views-lane picture-lane place-top picture-top

# Whole sign-off
# One run at a time: the lane first, since the top's sign-off reads the
# lane's own run.
SIGNOFF_THREADS ?= 8

# Release 1.2 and ECO 1
# Every step runs even when one before it fails, and the target fails at
# the end if any did. Release 1.2 is rebuilt and signed off first, then ECO 1
# is applied to its routed top and signed off with its own configuration.
# The ECO's sign-off reads its bench's golden vectors (eco1-src), which no
# layout target writes.
.PHONY: signoff-release-1.2 signoff-eco1
signoff-release-1.2: handoff
	@failed=""; \
	signoff run signoff/fmap_lane.toml --out build/signoff/fmap_lane_full -j $(SIGNOFF_THREADS) || failed="$$failed lane"; \
	signoff run signoff/fmap_top.toml --out build/signoff/fmap_top_full -j $(SIGNOFF_THREADS) || failed="$$failed top"; \
	$(MAKE) --no-print-directory -k checks sim-pulse-netlist \
	  PULSE_NETLIST="$(TOP_RESULTS)/6_final.v $(LANE_VIEWS)/fmap_lane.v" || failed="$$failed checks"; \
	$(MAKE) --no-print-directory -k handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory power-figures || failed="$$failed power"; \
	if [ -n "$$failed" ]; then echo "make signoff-release-1.2: not passed:$$failed"; exit 1; fi; \
	echo "make signoff-release-1.2: every step passed"

# ECO 1's hand-off check reads release 1.2's lane sign-off, which
# signoff-release-1.2 runs.
signoff-eco1: eco1-final eco1-src handoff
	@failed=""; \
	signoff run signoff/fmap_top_eco1.toml --out build/signoff/fmap_top_eco1_full -j $(SIGNOFF_THREADS) || failed="$$failed eco1"; \
	$(MAKE) --no-print-directory -k eco1-paths eco1-checks eco1-sim-netlist eco1-sim-release || failed="$$failed eco1-checks"; \
	$(MAKE) --no-print-directory -k eco1-handoff eco1-handoff-check || failed="$$failed eco1-handoff-check"; \
	if [ -n "$$failed" ]; then echo "make signoff-eco1: not passed:$$failed"; exit 1; fi; \
	echo "make signoff-eco1: every step passed"

# Release 1.4
# The lane's sign-off runs beside the top's layout, ECO 1 and spare stage,
# on threads that the layout leaves free, and the top's sign-off beside the
# own checks. The top's sign-off reads the lane's whole run, and the bench
# of both tops reads ECO 1's golden vectors (eco1-src).
SPARES_LANE_THREADS ?= 6
SPARES_CHECK_THREADS ?= 4
SPARES_SIGNOFF = build/signoff/fmap_$(1)_spares_full
spares_signoff = signoff run signoff/fmap_$(1)_spares.toml --out $(call SPARES_SIGNOFF,$(1)) -j $(2) \
	> $(call SPARES_SIGNOFF,$(1)).log 2>&1; echo $$? > $(call SPARES_SIGNOFF,$(1)).status

signoff: spares-lane eco1-src
	@failed=""; mkdir -p build/signoff; rm -f build/signoff/*_spares_full.status; \
	{ $(call spares_signoff,lane,$(SPARES_LANE_THREADS)); } & \
	$(MAKE) --no-print-directory spares-top spares-handoff || failed="$$failed layout"; \
	wait; tail -3 $(call SPARES_SIGNOFF,lane).log; \
	test "$$(cat $(call SPARES_SIGNOFF,lane).status)" = 0 || failed="$$failed lane"; \
	{ $(call spares_signoff,top,$(SIGNOFF_THREADS)); } & \
	$(MAKE) --no-print-directory -k spares-checks PNR_CORES=$(SPARES_CHECK_THREADS) CHECK_THREADS=$(SPARES_CHECK_THREADS) \
	  || failed="$$failed checks"; \
	$(MAKE) --no-print-directory -k spares-check spares-report spares-rerouted spares-lef-compare spares-views-compare PNR_CORES=$(SPARES_CHECK_THREADS) \
	  || failed="$$failed spare-checks"; \
	wait; tail -3 $(call SPARES_SIGNOFF,top).log; \
	test "$$(cat $(call SPARES_SIGNOFF,top).status)" = 0 || failed="$$failed top"; \
	$(MAKE) --no-print-directory -k spares-handoff-check || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
