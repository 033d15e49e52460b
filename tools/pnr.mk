# Floorplan to placement with the flow scripts, run by laypnr

PNR_TOOL ?= $(shell command -v laypnr)
# Threads of every layout step. The released layouts of both levels were
# made with 8; the count is pinned so that a rebuild repeats them.
PNR_CORES ?= 8

# $(call pnr_make,CONFIG,WORK,DESIGN,TARGETS)
# Synthesis is made outside the flow, so make is told with -o never to
# rebuild its netlist and constraints.
pnr_results = $(abspath $(1))/results/asap7/$(2)/base
pnr_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) \
	WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(PNR_TOOL) \
	NUM_CORES=$(PNR_CORES) \
	-o $(call pnr_results,$(2),$(3))/1_2_yosys.v \
	-o $(call pnr_results,$(2),$(3))/1_2_yosys.sdc \
	$(4)

# $(call pnr_script,SCRIPT) runs a script of our own in one session
pnr_script = $(PNR_TOOL) -threads $(PNR_CORES) -no_init -exit $(1)
