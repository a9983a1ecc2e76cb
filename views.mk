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
FINAL_SPEF ?= $(abspath $(FLOW_DIR)/final.spef)
FINAL_GDS ?= $(abspath $(FLOW_DIR)/$(DESIGN_TOP).gds)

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

# Write each mode's constraints with the port budgets resolved on the routed layout, so that the
# chip's timing needs no file but this one. Both corners are loaded, so that each budget's reference
# register is the one nearest the mean clock arrival at SS and at FF.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc: $(FINAL_NETLIST) $(FINAL_SPEF) flow/handoff_sdc.tcl $(wildcard constraints/*)
	@mkdir -p $(@D) $(VIEWS_DIR)/logs
	@echo "views: hand-off constraints of $*"
	@VIEWS_MODE=$* VIEWS_SDC=constraints/$(DESIGN_TOP)_$*.sdc VIEWS_OUT=$@ \
	    VIEWS_SLOW_LIBS="$(CORNER_LIBS_slow)" VIEWS_FAST_LIBS="$(CORNER_LIBS_fast)" \
	    VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_SPEF=$(FINAL_SPEF) VIEWS_TOP=$(DESIGN_TOP) \
	    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/handoff_sdc.tcl > $(VIEWS_DIR)/logs/handoff_$*.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/handoff_$*.log; exit 1; }
	@grep "^handoff:" $(VIEWS_DIR)/logs/handoff_$*.log

# Port slack in one mode, at one corner or at both in one session
port_slack = VIEWS_MODE=$(1) VIEWS_CORNERS="$(2)" VIEWS_SDC=$(3) VIEWS_REPORT=$(4) \
    VIEWS_LIBS_slow="$(CORNER_LIBS_slow)" VIEWS_LIBS_typical="$(CORNER_LIBS_typical)" VIEWS_LIBS_fast="$(CORNER_LIBS_fast)" \
    VIEWS_NETLIST=$(FINAL_NETLIST) VIEWS_SPEF=$(FINAL_SPEF) VIEWS_TOP=$(DESIGN_TOP) \
    sta -no_splash -threads $(VIEWS_THREADS) -exit flow/port_slack.tcl > $(4:.txt=.log) 2>&1 \
    || { tail -20 $(4:.txt=.log); exit 1; }

# Read the project's SDC and the hand-off SDC each in a session with both corners, so that both
# choose the same reference registers and every port's slack must come out equal
SDC_CHECK_DIR ?= $(VIEWS_DIR)/sdc_check
SDC_CHECK_REPORTS = $(foreach mode,$(MODEL_MODES),$(SDC_CHECK_DIR)/$(mode)_project.txt $(SDC_CHECK_DIR)/$(mode)_handoff.txt)

$(SDC_CHECK_DIR)/%_project.txt: $(FINAL_NETLIST) $(FINAL_SPEF) flow/port_slack.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "views: port slack of $* with the project's SDC"
	@$(call port_slack,$*,slow fast,constraints/$(DESIGN_TOP)_$*.sdc,$@)

$(SDC_CHECK_DIR)/%_handoff.txt: $(FINAL_NETLIST) $(FINAL_SPEF) flow/port_slack.tcl $(HANDOFF_DIR)/$(DESIGN_TOP)_%.sdc
	@mkdir -p $(@D)
	@echo "views: port slack of $* with the hand-off SDC"
	@$(call port_slack,$*,slow fast,$(HANDOFF_DIR)/$(DESIGN_TOP)_$*.sdc,$@)

# Hold each hand-off SDC to plain SDC, and to the project's port slack in every mode
$(SDC_CHECK_DIR)/summary.txt: scripts/check_handoff_sdc.py $(HANDOFF_SDCS) $(SDC_CHECK_REPORTS)
	python3 scripts/check_handoff_sdc.py $(addprefix --sdc ,$(HANDOFF_SDCS)) \
	    $(foreach mode,$(MODEL_MODES),--compare $(SDC_CHECK_DIR)/$(mode)_project.txt $(SDC_CHECK_DIR)/$(mode)_handoff.txt) \
	    --out $@

handoff-sdc-check: $(SDC_CHECK_DIR)/summary.txt

# Port slack at SS and at FF, one corner a session, for the port-budget tables of the integration notes
PORT_BUDGET_DIR = $(VIEWS_DIR)/port_budgets
PORT_BUDGET_CORNERS ?= slow fast
PORT_BUDGET_REPORTS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(PORT_BUDGET_CORNERS),$(PORT_BUDGET_DIR)/$(mode)_$(corner).txt))

$(PORT_BUDGET_DIR)/%.txt: $(FINAL_NETLIST) $(FINAL_SPEF) flow/port_slack.tcl $(wildcard constraints/*)
	@mkdir -p $(@D)
	@echo "views: port slack of $(call stem_mode,$*) at $(call stem_corner,$*)"
	@$(call port_slack,$(call stem_mode,$*),$(call stem_corner,$*),constraints/$(DESIGN_TOP)_$(call stem_mode,$*).sdc,$@)

port-budgets: scripts/check_handoff_sdc.py $(PORT_BUDGET_REPORTS)
	python3 scripts/check_handoff_sdc.py --table $(PORT_BUDGET_REPORTS) --out $(VIEWS_DIR)/port_budgets.txt

views: $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_LIBS) \
        $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).spef $(HANDOFF_SDCS) $(SDC_CHECK_DIR)/summary.txt
	@for file in $^; do test -s $$file || { echo "views: $$file is empty"; exit 1; }; done
	@echo "views: $(words $(filter $(HANDOFF_DIR)/%,$^)) files in $(HANDOFF_DIR), hand-off SDCs checked"
