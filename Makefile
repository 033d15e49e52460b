# mitiaro-fmap: frame mapper and interleaver
#
#   make test      the checks of every landing (as CI runs them)
#   make sim       every testbench run on the RTL
#   make place     both levels through global placement, with pictures
#   make checks    flat timing, clock insertion, pulse width and scan shift
#   make all       simulation, both levels placed, views and pictures

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/sim.mk
include mk/lane.mk
include mk/top.mk
include mk/ci.mk
include mk/checks.mk

.PHONY: all test place
all: sim sim-pulse sim-xcheck place

test: ci

place: place-lane views-lane picture-lane place-top picture-top
