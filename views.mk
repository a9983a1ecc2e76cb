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

.PHONY: clock-tree vt-share bumps views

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

# Least memory clock lead at SS that the check accepts, in ps
MEMORY_LEAD_MIN ?= 25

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
HANDOFF_SDC = $(patsubst constraints/%,$(HANDOFF_DIR)/constraints/%,$(wildcard constraints/*))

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

$(HANDOFF_DIR)/constraints/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

views: $(HANDOFF_DIR)/$(DESIGN_TOP).gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_LIBS) \
        $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).spef $(HANDOFF_SDC)
	@for file in $^; do test -s $$file || { echo "views: $$file is empty"; exit 1; }; done
	@echo "views: $(words $^) files in $(HANDOFF_DIR)"
