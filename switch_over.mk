# Switch-over simulation

SWITCH_DIR ?= build/switch_over
SWITCH_NETLIST ?= $(FLOW_DIR)/final.v
SWITCH_SPEF ?= $(FLOW_DIR)/final.spef
SWITCH_SEED ?= 1
SWITCH_THREADS ?= 2
SWITCH_NETLIST_THREADS ?= 3
SWITCH_MEMORY_GB ?= 14
# The netlist runs take about 49 minutes on an idle machine and more than an hour on a loaded one
SWITCH_TIMEOUT ?= 10800
# A commit to take the design, bench and cases from, instead of the working tree
SWITCH_REVISION ?=
SWITCH_SOURCE = $(if $(SWITCH_REVISION),--from-commit $(SWITCH_REVISION))
SWITCH_GATING_MODES ?= func_a func_b
SWITCH_GATING_CORNERS ?= slow fast

# Delays of the annotated run: the corner, and how late each domain's inputs arrive (the mean clock
# arrival at that corner, from make clock-tree)
SWITCH_SDF_CORNER ?= fast
SWITCH_SDF_CORE_INPUT_PS ?= 201
SWITCH_SDF_SAMPLE_INPUT_PS ?= 211
SWITCH_SDF_WINDOW_NS ?=
# Clock ports delayed by their period less the mean arrival, as CLOCK=PS, for corners whose outputs
# change after the bench reads them at the falling edge
SWITCH_SDF_CLOCK_DELAYS ?=

.PHONY: switch-over switch-over-rtl switch-over-netlist switch-over-gating switch-over-sdf switch-over-test

switch-over: switch-over-rtl switch-over-netlist switch-over-gating switch-over-sdf

switch-over-rtl:
	python3 tools/switch_over.py --rtl --build $(SWITCH_DIR)/rtl --seed $(SWITCH_SEED) --threads $(SWITCH_THREADS) $(SWITCH_SOURCE)

# The netlist runs wait until the machine has memory to spare for them
switch-over-netlist:
	python3 tools/switch_over.py --netlist $(SWITCH_NETLIST) --build $(SWITCH_DIR)/netlist --seed $(SWITCH_SEED) \
	    --threads $(SWITCH_NETLIST_THREADS) --memory-gb $(SWITCH_MEMORY_GB) --timeout $(SWITCH_TIMEOUT) $(SWITCH_SOURCE)

switch-over-sdf: $(SWITCH_DIR)/gating/func_a_$(SWITCH_SDF_CORNER).log
	python3 tools/switch_over.py --netlist $(SWITCH_NETLIST) --build $(SWITCH_DIR)/sdf --seed $(SWITCH_SEED) \
	    --threads $(SWITCH_NETLIST_THREADS) --memory-gb $(SWITCH_MEMORY_GB) --timeout $(SWITCH_TIMEOUT) $(SWITCH_SOURCE) \
	    --sdf $(SWITCH_DIR)/routed_$(SWITCH_SDF_CORNER).sdf --core-input-ps $(SWITCH_SDF_CORE_INPUT_PS) \
	    --sample-input-ps $(SWITCH_SDF_SAMPLE_INPUT_PS) --crossings $(SWITCH_DIR)/crossing_registers.txt \
	    $(addprefix --clock-delay-ps ,$(SWITCH_SDF_CLOCK_DELAYS)) --phase-reference root \
	    $(if $(SWITCH_SDF_WINDOW_NS),--window-ns $(SWITCH_SDF_WINDOW_NS))

# Gating checks of the sample mux: one timer session for each mode and corner, loaded as the
# clock-tree sessions are. The func_a session at the annotation's corner also writes the delays.
switch_wait_memory = while [ $$(awk '/MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo) -lt $(SWITCH_MEMORY_GB) ]; do \
    echo "switch-over: waiting for $(SWITCH_MEMORY_GB) GB"; sleep 120; done

$(SWITCH_DIR)/gating/%.log: $(SWITCH_NETLIST) $(SWITCH_SPEF) tests/switch_over/clock_gating.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@$(switch_wait_memory)
	@echo "switch-over: gating checks of $(call stem_mode,$*) at $(call stem_corner,$*)"
	@SWITCH_CORNER=$(call stem_corner,$*) SWITCH_MODE=$(call stem_mode,$*) SWITCH_LIBS="$(CORNER_LIBS_$(call stem_corner,$*))" \
	    SWITCH_NETLIST=$(abspath $(SWITCH_NETLIST)) SWITCH_SPEF=$(abspath $(SWITCH_SPEF)) SWITCH_TOP=$(DESIGN_TOP) \
	    SWITCH_SDC=constraints/$(DESIGN_TOP)_$(call stem_mode,$*).sdc \
	    $(if $(filter func_a_$(SWITCH_SDF_CORNER),$*),SWITCH_SDF=$(SWITCH_DIR)/routed_$(SWITCH_SDF_CORNER).sdf \
	        SWITCH_CROSSINGS=$(SWITCH_DIR)/crossing_registers.txt) \
	    sta -no_splash -threads 3 -exit tests/switch_over/clock_gating.tcl > $@.partial 2>&1 \
	    || { tail -20 $@.partial; exit 1; }
	@mv $@.partial $@
	@grep "^gating:" $@

switch-over-gating: $(foreach mode,$(SWITCH_GATING_MODES),$(foreach corner,$(SWITCH_GATING_CORNERS),$(SWITCH_DIR)/gating/$(mode)_$(corner).log))
	@grep -h "^gating: .* slack" $^

# Show the measurement failing on made-up traces
switch-over-test:
	sh tests/test_switch_over.sh
