# Scan shift and reset simulations

SIM_DIR ?= build/sim
NETLIST ?= build/flow/placed.v
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Scan shift

SCAN_THREADS ?= 3
SCAN_SEED ?= 1

.PHONY: scan-shift scan-shift-test reset-sim reset-sim-rtl reset-sim-netlist reset-sim-test

scan-shift:
	python3 scripts/scan_shift.py $(NETLIST) --build $(SIM_DIR)/scan --threads $(SCAN_THREADS) --seed $(SCAN_SEED)

# Show the shift failing on copies of the netlist with a port narrowed, a link cut and a flop out of shift
scan-shift-test:
	NETLIST=$(NETLIST) SIM_DIR=$(SIM_DIR) SCAN_THREADS=$(SCAN_THREADS) sh tests/test_scan_shift.sh

# Reset simulation

RESET_DIR := $(SIM_DIR)/reset
RESET_TB := tests/reset_sim/reset_x_tb.sv
MACRO_MODELS := $(sort $(wildcard rtl/models/*.v))
DESIGN_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_VERILOG ?= $(PLATFORM_DIR)/verilog/stdcell
KIT_MODELS := $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v))
NETLIST_MODELS = $(sort $(wildcard $(RESET_DIR)/cells/*.v))

include tools/simulation.mk

# The kit has Verilog for its RVT cells and fill cells only. The LVT and SLVT cells have the same
# functions, so they get renamed copies.
$(RESET_DIR)/cells.stamp: $(KIT_MODELS) $(KIT_VERILOG)/empty.v
	@test -n "$(KIT_MODELS)" || { echo "reset: FAIL no cell models in $(KIT_VERILOG)"; exit 1; }
	@rm -rf $(RESET_DIR)/cells
	@mkdir -p $(RESET_DIR)/cells
	@for model in $(KIT_MODELS) $(KIT_VERILOG)/empty.v; do \
	    name=$$(basename $$model); \
	    cp $$model $(RESET_DIR)/cells/rvt_$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(RESET_DIR)/cells/lvt_$$name; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(RESET_DIR)/cells/slvt_$$name; \
	done
	@touch $@

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@mkdir -p $(RESET_DIR)
	@$(call reset_sim_options,$(RESET_DIR)/rtl.f,$(DESIGN_SOURCES) $(MACRO_MODELS) $(RESET_TB),$(KIT_MODELS))
	@echo "reset: RTL from all-X"
	@sh tests/reset_sim/run.sh pass $(RESET_DIR)/rtl.log $(call reset_sim_run,$(RESET_DIR)/rtl.f)

reset-sim-netlist: $(RESET_DIR)/cells.stamp
	@test -f $(NETLIST) || { echo "reset: FAIL netlist $(NETLIST) not found"; exit 1; }
	@$(call reset_sim_options,$(RESET_DIR)/netlist.f,$(NETLIST) $(MACRO_MODELS) $(RESET_TB),$(NETLIST_MODELS))
	@echo "reset: netlist $(NETLIST) from all-X"
	@sh tests/reset_sim/run.sh pass $(RESET_DIR)/netlist.log $(call reset_sim_run,$(RESET_DIR)/netlist.f)

# Leave one output open, then one input floating, and expect the check to fail each time
reset-sim-test:
	@mkdir -p $(RESET_DIR)
	@$(call reset_sim_options,$(RESET_DIR)/test.f,$(DESIGN_SOURCES) $(MACRO_MODELS) $(RESET_TB),$(KIT_MODELS))
	@echo "reset: RTL with s_cfg_ready open"
	@sh tests/reset_sim/run.sh fail $(RESET_DIR)/float_output.log 's_cfg_ready z' $(call reset_sim_run,$(RESET_DIR)/test.f,FLOAT_OUTPUT)
	@echo "reset: RTL with m_cfg_ready floating"
	@sh tests/reset_sim/run.sh fail $(RESET_DIR)/float_input.log 's_cfg_ready x' $(call reset_sim_run,$(RESET_DIR)/test.f,FLOAT_INPUT)
