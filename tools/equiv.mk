# Equivalence of a layout's netlist with the RTL, proved by eqcheck

EQ_TOOL ?= eqcheck
EQ_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv

# $(call equiv_reference,TOP,OUT,SOURCES,LIBS,REMOVE_PORTS)
# The RTL as one flat reference, without the ports that the netlist loses.
equiv_reference = $(SYNTH_TOOL) ref --top $(1) \
	$(foreach lib,$(4),--lib $(lib)) \
	$(foreach port,$(5),--remove-port $(port)) \
	--findings $(2).found -o $(2) $(abspath $(3))

# $(call equiv_netlist,DB,OUT,REMOVE_PORTS)
# A copy of the database's netlist without the scan outputs.
equiv_netlist = EQ_DB='$(abspath $(1))' EQ_NETLIST='$(abspath $(2))' EQ_REMOVE_PORTS='$(3)' \
	$(PNR_TOOL) -threads $(PNR_CORES) -no_init -exit $(EQ_DIR)/netlist.tcl

# $(call equiv_job,JOB,OUT,LIBS)
# Each library is unpacked beside the job, whose paths are all relative.
equiv_job = mkdir -p $(dir $(2))in/lib && \
	for lib in $(3); do \
	  case $$lib in *.gz) gzip -dc $$lib ;; *) cat $$lib ;; esac \
	    > $(dir $(2))in/lib/$$(basename $$lib .gz); \
	done && \
	sed "s|@LIBERTY@|[$$(cd $(dir $(2)) && ls in/lib/*.lib | paste -sd, | sed 's/,/, /g')]|" \
	  $(EQ_DIR)/$(1) > $(2)

# $(call equiv_run,DIR)
# eqcheck refuses paths through links, so it runs in the real folder.
# Only exit code 0 passes, because 2 (no answer) can hide a fault.
equiv_run = cd "$$(realpath $(1))" && $(EQ_TOOL) --config job.yaml
