# Equivalence of the last netlist to the RTL

EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/final.v
EQUIVALENCE_STAGES ?= $(SYNTH_DIR)/stages
EQUIVALENCE_DIR ?= $(FLOW_DIR)/equivalence
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET ?= 480
EQUIVALENCE_CONSTANTS ?= test_mode=0 scan_en=0
EQUIVALENCE_SCAN_OUTPUTS ?= scan_out
EQUIVALENCE_FAULT ?= tests/cases/equivalence/inverted_output.sed

EQUIVALENCE_RUN = python3 tools/equivalence.py --design design.json --top $(DESIGN_TOP) \
    --package $(RTL_PACKAGE)=$(SYNTH_PACKAGE) $(addprefix --lib ,$(SLOW_LIBS) $(CLOCK_SLOW_LIBS)) --stages $(EQUIVALENCE_STAGES) \
    $(addprefix --constant ,$(EQUIVALENCE_CONSTANTS)) $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) \
    --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)

.PHONY: equivalence equivalence-fault

equivalence: $(SYNTH_PACKAGE)
	@$(EQUIVALENCE_RUN) --netlist $(EQUIVALENCE_NETLIST) --work $(EQUIVALENCE_DIR)

# Change one gate of a copy of the netlist and expect the check to find it
equivalence-fault: $(SYNTH_PACKAGE)
	@mkdir -p $(EQUIVALENCE_DIR)_fault_netlist
	sed -E -f $(EQUIVALENCE_FAULT) $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)_fault_netlist/placed.v
	@test "$$(diff $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)_fault_netlist/placed.v | grep -c '^>')" = 1 \
	    || { echo "equivalence: FAIL: $(EQUIVALENCE_FAULT) did not change exactly one line"; exit 1; }
	@$(EQUIVALENCE_RUN) --netlist $(EQUIVALENCE_DIR)_fault_netlist/placed.v --work $(EQUIVALENCE_DIR)_fault --expect-difference
