# mitiaro-fmap: frame mapper and interleaver
#
#   make test      the checks of every landing (as CI runs them)
#   make sim       every testbench run on the RTL
#   make place     both levels through global placement, with pictures
#   make checks    flat timing, clock insertion, pulse width and scan shift
#   make signoff   both levels to GDS, the hand-off views, the sign-off of each,
#                  the own checks, the hand-off check and the power figures,
#                  then ECO 1 on the routed top with its sign-off, checks and
#                  hand-off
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

.PHONY: all test place signoff
all: sim sim-pulse sim-xcheck place

test: ci

place: place-lane views-lane picture-lane place-top picture-top

# Whole sign-off
# One run at a time: the lane first, since the top's sign-off reads the
# lane's own run.
SIGNOFF_THREADS ?= 8

# Every step runs even when one before it fails, and the target fails at
# the end if any did. Release 1.2 is rebuilt and signed off first, then ECO 1
# is applied to its routed top and signed off with its own configuration.
# The ECO's sign-off reads its bench's golden vectors (eco1-src), which no
# layout target writes.
signoff: handoff eco1-final eco1-src
	@failed=""; \
	signoff run signoff/fmap_lane.toml --out build/signoff/fmap_lane_full -j $(SIGNOFF_THREADS) || failed="$$failed lane"; \
	signoff run signoff/fmap_top.toml --out build/signoff/fmap_top_full -j $(SIGNOFF_THREADS) || failed="$$failed top"; \
	signoff run signoff/fmap_top_eco1.toml --out build/signoff/fmap_top_eco1_full -j $(SIGNOFF_THREADS) || failed="$$failed eco1"; \
	$(MAKE) --no-print-directory -k checks sim-pulse-netlist \
	  PULSE_NETLIST="$(TOP_RESULTS)/6_final.v $(LANE_VIEWS)/fmap_lane.v" || failed="$$failed checks"; \
	$(MAKE) --no-print-directory -k handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory power-figures || failed="$$failed power"; \
	$(MAKE) --no-print-directory -k eco1-paths eco1-checks eco1-sim-netlist eco1-sim-release || failed="$$failed eco1-checks"; \
	$(MAKE) --no-print-directory -k eco1-handoff eco1-handoff-check || failed="$$failed eco1-handoff-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: not passed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
