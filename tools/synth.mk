# Synthesis with gatesyn

SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl

# DFFHQx4 has no scan twin, and scan flops go in after the floorplan.
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_*

# $(call flow_var,CONFIG,NAME) is the value of a flow variable under a
# design configuration, and $(call flow_vars,CONFIG,PREFIX,NAMES) prints
# several as make assignments, for a makefile to include.
flow_var = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) print-$(2) | sed -n 's/^$(2): //p')
flow_vars = $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) $(addprefix print-,$(3)) \
	| sed -n 's/^\([A-Z0-9_]*\): /$(2)_\1 := /p'

# $(call synth_command,TOP,OUT,SOURCES,SDC,CONFIG,MACRO_LIBS,BLACKBOXES,RESETS)
# Standard cells come from the slow corner lists of the level's configuration.
synth_command = SYNTH_TOP='$(1)' \
	SYNTH_OUT='$(abspath $(2))' \
	SYNTH_SOURCES='$(abspath $(3))' \
	SYNTH_INCLUDE='$(abspath rtl)' \
	SYNTH_SDC='$(abspath $(4))' \
	SYNTH_SDC_DIR='/opt/signoff' \
	SYNTH_LIBS='$(call flow_var,$(5),WC_NLDM_LIB_FILES)' \
	SYNTH_TECH_LEF='$(call flow_var,$(5),TECH_LEF)' \
	SYNTH_CELL_LEFS='$(call flow_var,$(5),SC_LEF) $(call flow_var,$(5),ADDITIONAL_LEFS)' \
	SYNTH_MACRO_LIBS='$(6)' \
	SYNTH_BLACKBOXES='$(7)' \
	SYNTH_RESETS='$(8)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	$(SYNTH_TOOL) --run-record $(abspath $(2))/run.json $(SYNTH_SCRIPT) \
	> $(abspath $(2))/synth.log 2>&1 || { tail -20 $(abspath $(2))/synth.log; false; }
