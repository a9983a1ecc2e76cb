# Reports on the final layout

ENDPOINTS_DIR ?= build/endpoints
ENDPOINTS_MODES ?= $(MODEL_MODES)
ENDPOINTS_CORNERS ?= slow fast
ENDPOINTS_COUNT ?= 5
ENDPOINTS_THREADS ?= $(VIEWS_THREADS)
ENDPOINTS_REPORTS = $(foreach mode,$(ENDPOINTS_MODES),$(foreach corner,$(ENDPOINTS_CORNERS),$(ENDPOINTS_DIR)/$(mode)_$(corner).txt))
ENDPOINTS_LIB_DIR = $(ENDPOINTS_DIR)/liberty
endpoints_libs = $(foreach lib,$(CORNER_LIBS_$(1)),$(if $(findstring _SEQ_,$(lib)),$(ENDPOINTS_LIB_DIR)/$(notdir $(lib)),$(lib)))
ENDPOINTS_SEQ_LIBS = $(filter $(ENDPOINTS_LIB_DIR)/%,$(foreach corner,$(ENDPOINTS_CORNERS),$(call endpoints_libs,$(corner))))

.PHONY: endpoints

# Copy the sequential cells' views without the condition on the clock gates' falling arc, as the
# sign-off reads them. In shift, where scan_en holds every gate's SE high, the timer otherwise
# passes no clock through the gates, and the registers behind them go untimed.
$(ENDPOINTS_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

# Extract the final layout as the sign-off does, once for every mode and corner
$(ENDPOINTS_DIR)/final.spef: $(FINAL_DEF) flow/report_endpoints.tcl
	@mkdir -p $(@D)
	@echo "endpoints: extracting $(notdir $(FINAL_DEF))"
	@ENDPOINTS_STEP=extract ENDPOINTS_DIR=$(ENDPOINTS_DIR) ENDPOINTS_THREADS=$(ENDPOINTS_THREADS) \
	    ENDPOINTS_LEFS="$(LEFS)" ENDPOINTS_DEF=$(FINAL_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	    openroad -no_splash -threads $(ENDPOINTS_THREADS) -exit flow/report_endpoints.tcl > $(@D)/extract.log 2>&1 \
	    || { tail -20 $(@D)/extract.log; exit 1; }
	@grep "^endpoints:" $(@D)/extract.log

# Worst setup and hold endpoints and memory paths in one mode at one corner
$(ENDPOINTS_DIR)/%.txt: $(ENDPOINTS_DIR)/final.spef flow/report_endpoints.tcl $(wildcard constraints/*) $(ENDPOINTS_SEQ_LIBS)
	@echo "endpoints: $(call stem_mode,$*) at $(call stem_corner,$*)"
	@ENDPOINTS_STEP=report ENDPOINTS_DIR=$(ENDPOINTS_DIR) ENDPOINTS_THREADS=$(ENDPOINTS_THREADS) ENDPOINTS_COUNT=$(ENDPOINTS_COUNT) \
	    ENDPOINTS_MODE=$(call stem_mode,$*) ENDPOINTS_CORNER=$(call stem_corner,$*) \
	    ENDPOINTS_LIBS="$(call endpoints_libs,$(call stem_corner,$*))" ENDPOINTS_SDC=constraints/$(DESIGN_TOP)_$(call stem_mode,$*).sdc \
	    openroad -no_splash -threads $(ENDPOINTS_THREADS) -exit flow/report_endpoints.tcl > $(@:.txt=.log) 2>&1 \
	    || { tail -20 $(@:.txt=.log); exit 1; }
	@grep "^endpoints:" $(@:.txt=.log)

endpoints: $(ENDPOINTS_REPORTS)
	@for report in $^; do echo "$$(head -1 $$report): $$(grep '^worst' $$report | tr '\n' ' ')"; done
