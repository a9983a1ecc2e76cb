# Clock trees, threshold flavours, bump sources and hand-off views

VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3
VIEWS_CORNERS ?= slow typical fast
VIEWS_MODES ?= func_a func_b
MODEL_MODES ?= func_a func_b shift
HANDOFF_DIR ?= $(VIEWS_DIR)/handoff

# Name the layout's results by their full paths, so that asking for a view never starts a stage of
# the flow. Run the flow through finish and gds first.
FINAL_DB ?= $(abspath $(FLOW_DIR)/final.odb)
FINAL_DEF ?= $(abspath $(FLOW_DIR)/final.def)
FINAL_NETLIST ?= $(abspath $(FLOW_DIR)/final.v)
EXTRACTED_DB := $(abspath $(FLOW_DIR)/final_extracted.odb)
EXTRACTED_SPEF := $(abspath $(FLOW_DIR)/final_extracted.spef)
FINAL_SPEF ?= $(EXTRACTED_SPEF)
FINAL_GDS ?= $(abspath $(FLOW_DIR)/$(DESIGN_TOP).gds)

# Extract the final layout as the sign-off does, with the kit's via resistances, for the clock-tree
# check, the timing models, the hand-off SPEF and the port slack. The layout tool's own SPEF
# (final.spef) takes every via as a short.
$(EXTRACTED_SPEF): $(FINAL_DEF) flow/extract.tcl
	@echo "views: extracting $(notdir $(FINAL_DEF))"
	@VIEWS_LEFS="$(LEFS)" VIEWS_DEF=$(FINAL_DEF) VIEWS_DB=$(EXTRACTED_DB) VIEWS_OUT=$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	    PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash -threads $(VIEWS_THREADS) -exit flow/extract.tcl \
	    > $(@:.spef=.log) 2>&1 || { tail -20 $(@:.spef=.log); exit 1; }
	@grep "^extract:" $(@:.spef=.log)

# Cell views by corner. The memories have typical views only, which every corner reads.
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS) $(CLOCK_SLOW_LIBS))
CORNER_LIBS_slow = $(SLOW_LIBS) $(CLOCK_SLOW_LIBS)
CORNER_LIBS_typical = $(TYPICAL_LIBS)
CORNER_LIBS_fast = $(FAST_LIBS) $(CLOCK_FAST_LIBS)

# Split a MODE_CORNER stem
stem_corner = $(lastword $(subst _, ,$(1)))
stem_mode = $(patsubst %_$(call stem_corner,$(1)),%,$(1))

.PHONY: clock-tree vt-share bumps views handoff-sdc-check port-budgets

# Clock trees: one session for each mode and corner, then the table and the targets

$(VIEWS_DIR)/clock_tree/%.txt: $(FINAL_NETLIST) $(FINAL_SPEF) flow/clock_tree.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "clock tree: measuring $(call stem_mode,$*) at $(call stem_corner,$*)"
	@VIEWS_CORNER=$(call stem_corner,$*) VIEWS_MODE=$(call stem_mode,$*) VIEWS_LIBS="$(CORNER_LIBS_$(call stem_corner,$*))" \
	    VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_SPEF=$(FINAL_SPEF) VIEWS_TOP=$(DESIGN_TOP) VIEWS_REPORT=$@ \
	    VIEWS_SDC=constraints/$(DESIGN_TOP)_$(call stem_mode,$*).sdc \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/clock_tree.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log); exit 1; }
	@grep "^clock tree:" $(@:.txt=.log)

# Least memory clock lead that the check accepts, in ps: the tap's aim at SS, and at FF the memory's
# hold, its uncertainty and margin less the launching register's clock-to-output
MEMORY_LEAD_MIN ?= slow=50 fast=28

clock-tree: $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/clock_tree/$(mode)_$(corner).txt))
	python3 scripts/check_clock_tree.py --reports $(VIEWS_DIR)/clock_tree --corners $(VIEWS_CORNERS) \
	    --modes $(VIEWS_MODES) --source "$(notdir $(FINAL_NETLIST)), $(notdir $(FINAL_SPEF))" --out $(VIEWS_DIR)/clock_tree.txt \
	    --memory-lead $(MEMORY_LEAD_MIN)

# SLVT share of the final netlist

vt-share: $(FINAL_NETLIST)
	python3 scripts/vt_share.py --netlist $(FINAL_NETLIST)

# Bump feed points for the IR check, from the final grid

bumps: $(FINAL_DEF)
	python3 scripts/bump_sources.py --def $(FINAL_DEF) --out signoff/bumps.toml

# Hand-off views

MODEL_SDC_DIR = $(VIEWS_DIR)/model_sdc
MODEL_SDC_EDIT ?=
HANDOFF_LIBS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
HANDOFF_SDCS = $(foreach mode,$(MODEL_MODES),$(HANDOFF_DIR)/$(DESIGN_TOP)_$(mode).sdc)

# Copy the constraints without their driving cells, which a model would count into every arc
$(MODEL_SDC_DIR)/%: constraints/% $(MODEL_SDC_EDIT)
	@mkdir -p $(@D)
	sed -e '/set_driving_cell/d' $(addprefix -f ,$(MODEL_SDC_EDIT)) $< > $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_%.lib: $(FINAL_DB) $(FINAL_SPEF) flow/views.tcl \
        $(patsubst constraints/%,$(MODEL_SDC_DIR)/%,$(wildcard constraints/*))
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@echo "views: timing model of $(call stem_mode,$*) at $(call stem_corner,$*)"
	@VIEWS_STEP=model VIEWS_DB=$(FINAL_DB) VIEWS_OUT=$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	    VIEWS_CORNER=$(call stem_corner,$*) VIEWS_MODE=$(call stem_mode,$*) VIEWS_LIBS="$(CORNER_LIBS_$(call stem_corner,$*))" \
	    VIEWS_SPEF=$(FINAL_SPEF) VIEWS_SDC=$(MODEL_SDC_DIR)/$(DESIGN_TOP)_$(call stem_mode,$*).sdc \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/logs/model_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/logs/model_$*.log

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(FINAL_DB) flow/views.tcl
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@VIEWS_STEP=lef VIEWS_DB=$(FINAL_DB) VIEWS_OUT=$@ VIEWS_THREADS=$(VIEWS_THREADS) \
	    $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/logs/abstract.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/abstract.log; exit 1; }
	@grep "^views:" $(VIEWS_DIR)/logs/abstract.log

$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(FINAL_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Port slack at SS and at FF, one corner a session, for the port-budget tables of the integration
# notes, the hand-off SDCs' reference registers and their check, on the extracted layout.
PORT_BUDGET_DIR ?= $(VIEWS_DIR)/port_budgets
PORT_BUDGET_CORNERS ?= slow fast
PORT_BUDGET_REPORTS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),$(PORT_BUDGET_DIR)/$(mode)_$(corner).txt))
PORT_DB = $(EXTRACTED_DB)
PORT_SPEF = $(EXTRACTED_SPEF)
PORT_LIB_DIR = $(PORT_BUDGET_DIR)/liberty
port_libs = $(foreach lib,$(CORNER_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(PORT_LIB_DIR)/$(notdir $(lib)),$(lib)))

# Copy the sequential cells' views without the condition on the clock gates' falling arc. In shift,
# where scan_en holds every gate's SE high, the timer otherwise passes no clock edge through the
# gates and leaves the registers behind them untimed, which the sign-off times.
$(PORT_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# Port slack in one mode at one corner
port_slack = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_SDC=$(3) VIEWS_REPORT=$(4) VIEWS_LIBS="$(call port_libs,$(2))" \
    VIEWS_DB=$(PORT_DB) VIEWS_SPEF=$(PORT_SPEF) \
    openroad -no_splash -threads $(VIEWS_THREADS) -exit flow/port_slack.tcl > $(4:.txt=.log) 2>&1 \
    || { tail -20 $(4:.txt=.log); exit 1; }

$(PORT_BUDGET_DIR)/%.txt: $(PORT_SPEF) flow/port_slack.tcl $(wildcard constraints/*) \
        $(filter $(PORT_LIB_DIR)/%,$(foreach corner,$(PORT_BUDGET_CORNERS),$(call port_libs,$(corner))))
	@echo "views: port slack of $(call stem_mode,$*) at $(call stem_corner,$*)"
	@$(call port_slack,$(call stem_mode,$*),$(call stem_corner,$*),constraints/$(DESIGN_TOP)_$(call stem_mode,$*).sdc,$@)
	@grep "^port slack:.*ports" $(@:.txt=.log)

port-budgets: scripts/check_handoff_sdc.py $(PORT_BUDGET_REPORTS)
	python3 scripts/check_handoff_sdc.py --table $(PORT_BUDGET_REPORTS) --out $(VIEWS_DIR)/port_budgets.txt

# Write each mode's constraints with the port budgets resolved on the routed layout, so that the
# chip's timing needs no file but this one. Each budget counts from the register nearest the mean
# clock arrival at SS and at FF, from the port-slack reports of that mode.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(PORT_SPEF) flow/handoff_sdc.tcl $(wildcard constraints/*) \
        $(foreach corner,$(PORT_BUDGET_CORNERS),$(PORT_BUDGET_DIR)/%_$(corner).txt)
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@echo "views: hand-off constraints of $*"
	@VIEWS_MODE=$* VIEWS_SDC=constraints/$(DESIGN_TOP)_$*.sdc VIEWS_OUT=$@ VIEWS_LIBS="$(CORNER_LIBS_slow)" VIEWS_DB=$(PORT_DB) \
	    VIEWS_REPORTS="$(foreach corner,$(PORT_BUDGET_CORNERS),$(PORT_BUDGET_DIR)/$*_$(corner).txt)" \
	    openroad -no_splash -threads $(VIEWS_THREADS) -exit flow/handoff_sdc.tcl > $(VIEWS_DIR)/logs/handoff_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/handoff_$*.log; exit 1; }
	@grep "^handoff:" $(VIEWS_DIR)/logs/handoff_$*.log

# Read each hand-off SDC with the routed design, one corner a session, and compare every port's
# slack with the project's SDC at the same corner. The project's SDC counts from the register
# nearest the mean at that corner alone and the hand-off SDC from one register for both corners.
# The timer counts a budget from the register's own early or late arrival, not from their midpoint,
# so two registers equally near the mean can move a port by half the difference of their early to
# late spreads, up to 2.5 ps on the layout of run 015 (run 025) and 1.2 ps on that of run 030. The
# tolerance allows that and little more.
SDC_CHECK_DIR ?= $(VIEWS_DIR)/sdc_check
SDC_CHECK_TOLERANCE ?= 3.0
SDC_CHECK_REPORTS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),$(SDC_CHECK_DIR)/$(mode)_$(corner)_handoff.txt))

define handoff_check_rule
$(SDC_CHECK_DIR)/%_$(1)_handoff.txt: $(PORT_SPEF) flow/port_slack.tcl $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc \
        $(filter $(PORT_LIB_DIR)/%,$(call port_libs,$(1)))
	@mkdir -p $$(@D)
	@echo "views: port slack of $$* at $(1) with the hand-off SDC"
	@$$(call port_slack,$$*,$(1),$(HANDOFF_DIR)/$(DESIGN_TOP)_$$*.sdc,$$@)
endef
$(foreach corner,$(PORT_BUDGET_CORNERS),$(eval $(call handoff_check_rule,$(corner))))

# Hold each hand-off SDC to plain SDC, and to the project's port slack in every mode and corner
$(SDC_CHECK_DIR)/summary.txt: scripts/check_handoff_sdc.py $(HANDOFF_SDCS) $(PORT_BUDGET_REPORTS) $(SDC_CHECK_REPORTS)
	python3 scripts/check_handoff_sdc.py $(addprefix --sdc ,$(HANDOFF_SDCS)) --tolerance $(SDC_CHECK_TOLERANCE) \
	    $(foreach report,$(SDC_CHECK_REPORTS),--compare $(PORT_BUDGET_DIR)/$(notdir $(report:_handoff.txt=.txt)) $(report)) \
	    --out $@

handoff-sdc-check: $(SDC_CHECK_DIR)/summary.txt

views: $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_LIBS) \
        $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).spef $(HANDOFF_SDCS) $(SDC_CHECK_DIR)/summary.txt
	@for file in $^; do test -s $$file || { echo "views: $$file is empty"; exit 1; }; done
	@echo "views: $(words $(filter $(HANDOFF_DIR)/%,$^)) files in $(HANDOFF_DIR), hand-off SDCs checked"
