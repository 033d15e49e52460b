# Timer and simulator command lines of the project's own checks

CHECK_THREADS ?= 4

# $(call check_timer,SCRIPT) runs one of our timing scripts in a session of its own
check_timer = $(PNR_TOOL) -threads $(CHECK_THREADS) -no_init -exit $(1)

# $(call check_sim,FILES,TOP,DEFINES) simulates a netlist with the kit's cell
# models, in four states and without the cells' specify blocks
check_sim = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) -nospecify \
	$(foreach define,$(3),-D $(define)) --top $(2) --seed 1 $(1)
