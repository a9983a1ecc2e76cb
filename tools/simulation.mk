# Simulator command of the reset simulation

SIMULATOR ?= poppy
RESET_SIM_TOP := reset_x_tb
RESET_SIM_SEED ?= 1
RESET_SIM_SECONDS ?= 600
RESET_SIM_THREADS ?= 2

# Run in four states with the cell timing off. The netlist and the package carry no time unit, so
# they take the testbench's.
RESET_SIM_OPTIONS := -nospecify --timescale 1ns/1ps

# Write an option file of sources and library models ($(1) file, $(2) sources, $(3) libraries)
reset_sim_options = { printf '%s\n' $(2); printf -- '-v %s\n' $(3); } > $(1)

# Run one reset simulation ($(1) option file, $(2) defines)
reset_sim_run = timeout $(RESET_SIM_SECONDS) $(SIMULATOR) sim -f $(1) --top $(RESET_SIM_TOP) \
    --seed $(RESET_SIM_SEED) --threads $(RESET_SIM_THREADS) --build-threads $(RESET_SIM_THREADS) \
    $(RESET_SIM_OPTIONS) $(addprefix -D,$(2))
