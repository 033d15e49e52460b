# mitiaro-fmap: frame mapper and interleaver
#
#   make test      the checks of every landing (as CI runs them)
#   make sim       every testbench run on the RTL
#   make place     both levels through global placement, with pictures
#   make checks    flat timing, clock insertion, pulse width, the clock
#                  switch's gating and scan shift
#   make signoff   release 1.6: both levels to GDS, spare cells on both, the
#                  sign-off of each level with spares, the own checks, the
#                  spare report and check, the four-state simulation, and the
#                  hand-off views and their check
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
# Spare cells on both routed levels
include spares/spares.mk

.PHONY: all test place signoff
all: sim sim-pulse sim-xcheck place

test: ci

place: place-lane views-lane picture-lane place-top picture-top

# Whole sign-off
# One run at a time: the lane first, since the top's sign-off reads the
# lane's own run.
SIGNOFF_THREADS ?= 8

# Release 1.6
# The lane's sign-off runs beside the top's layout and spare stage, on
# threads that the layout leaves free, and the top's sign-off beside the own
# checks. The top's sign-off reads the lane's whole run.
SPARES_LANE_THREADS ?= 6
SPARES_CHECK_THREADS ?= 4
SPARES_SIGNOFF = build/signoff/fmap_$(1)_spares_full
spares_signoff = signoff run signoff/fmap_$(1)_spares.toml --out $(call SPARES_SIGNOFF,$(1)) -j $(2) \
	> $(call SPARES_SIGNOFF,$(1)).log 2>&1; echo $$? > $(call SPARES_SIGNOFF,$(1)).status

signoff: spares-lane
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
	$(MAKE) --no-print-directory sim-xcheck || failed="$$failed xcheck"; \
	wait; tail -3 $(call SPARES_SIGNOFF,top).log; \
	test "$$(cat $(call SPARES_SIGNOFF,top).status)" = 0 || failed="$$failed top"; \
	$(MAKE) --no-print-directory -k spares-handoff-check || failed="$$failed handoff-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
