# Poppy compiles and runs in one step, in four states

SIMULATE ?= poppy
SIM_THREADS ?= 3
SIM_SEED ?= 1

# $(call simulate,file list,top,extra arguments,log)
simulate = $(SIMULATE) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(3) > $(4) 2>&1

# top-level parameter override
sim_parameter = -G $(1)=$(2)
