# Synthesis and layout through placement

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
DESIGN_TOP ?= dpd_estimator
RTL_PACKAGE ?= rtl/dpd_pkg.sv
RTL_FILES ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
MAIN_SDC ?= constraints/dpd_estimator_func_a.sdc
MODES ?= func_a func_b shift
SYNTH_DIR ?= build/synth
FLOW_DIR ?= build/flow
SYNTH_EFFORT ?= medium
CELL_TABLE ?= build/synth/cells.txt

# Slow-corner views, RVT first, memories last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLOW_VTS ?= RVT LVT
SLOW_LIBS := $(foreach vt,$(FLOW_VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
FAST_LIBS := $(foreach vt,$(FLOW_VTS),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_64x64.lib
# SLVT buffers for the clock trees alone, which need them to keep their insertion within the limits
CLOCK_VT := SLVT
CLOCK_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
CLOCK_SLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_$(CLOCK_VT)_SS_nldm_220122.lib.gz
CLOCK_FAST_LIBS := $(LIB_DIR)/asap7sc7p5t_INVBUF_$(CLOCK_VT)_FF_nldm_220122.lib.gz
# How far each memory's clock leads the earliest register that launches into it, in ps at SS
# (derived in doc/plan.rst, Clocks)
MEMORY_LEAD ?= 50
# The tree stage aims 10 ps further ahead, for what the routed wires take back (6.7 ps at the
# q file in run 030)
MEMORY_TAP_LEAD ?= $(shell echo $$(( $(MEMORY_LEAD) + 10 )))
VT_TAG = $(patsubst %VT,%,$(1))
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(FLOW_VTS) $(CLOCK_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Flops without a scan twin, cells that crowd the routing, and the scan, falling-edge and larger
# clock-gate cells, which only the scan swap and the clock wrappers bring in
DONT_USE = DFFHQx4* DFFLQ* SDF* *x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# LANES, when given, replaces the package's default in a copy of the package
ifneq ($(LANES),)
SYNTH_PACKAGE := $(SYNTH_DIR)/dpd_pkg.sv
else
SYNTH_PACKAGE := $(RTL_PACKAGE)
endif
SYNTH_RTL = $(SYNTH_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_FILES))

# Rewrite a stage's stamp only when the content of its inputs or settings changes, so that a new
# date alone starts no stage
stamp = sha256sum $(2) | sed 's| .*||' > $(1).new; echo '$(3)' >> $(1).new; \
    if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: synth floorplan place cts route clock-eco eco finish gds early always picture picture-routed

always:

# Synthesis

$(SYNTH_DIR)/dpd_pkg.sv: $(RTL_PACKAGE) always
	@mkdir -p $(@D)
	sed -E 's/((local)?param(eter)? +(int +)?(unsigned +)?LANES *= *)[0-9]+/\1$(LANES)/' $< > $@.new
	grep -Eq '(local)?param(eter)? +(int +)?(unsigned +)?LANES *= *$(LANES) *;' $@.new || { echo "synth: no LANES parameter in $<"; exit 1; }
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/inputs.stamp: $(SYNTH_PACKAGE) always
	@mkdir -p $(@D)
	@$(call stamp,$@,$(SYNTH_RTL) $(wildcard constraints/*) tools/synth.tcl,$(SYNTH_EFFORT) $(SLOW_LIBS) $(DONT_USE))

$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.stamp
	@echo "synth: $(words $(SYNTH_RTL)) files, lanes $(or $(LANES),as written)"
	rm -rf $(SYNTH_DIR)/stages
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) DESIGN_TOP=$(DESIGN_TOP) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(DONT_USE)" SYNTH_RTL="$(SYNTH_RTL)" \
	SYNTH_SDC=$(MAIN_SDC) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@python3 scripts/count_cells.py --usage $(SYNTH_DIR)/cell_usage.rpt --package $(SYNTH_PACKAGE) \
	    --table $(CELL_TABLE)

synth: $(SYNTH_DIR)/$(DESIGN_TOP).v

# Floorplan

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_HOOKS=$(PNR_HOOKS) FLOW_DIR=$(FLOW_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_LEFS="$(LEFS)" \
    FLOW_LIBS="$(SLOW_LIBS)" FLOW_DONT_USE="$(DONT_USE)" FLOW_SDC=$(MAIN_SDC) FLOW_PLAN=$(FLOW_DIR)/plan.tcl

$(FLOW_DIR)/floorplan.stamp: $(SYNTH_DIR)/$(DESIGN_TOP).v always
	@mkdir -p $(@D)
	@$(call stamp,$@,$< $(wildcard constraints/*) flow/plan.py flow/floorplan.tcl flow/libraries.tcl \
	    flow/scan_swap.tcl flow/pins.tcl flow/power_grid.tcl signoff/$(DESIGN_TOP).limits.toml,$(LEFS) $(SLOW_LIBS) $(DONT_USE))

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	@python3 flow/plan.py --netlist $(SYNTH_DIR)/$(DESIGN_TOP).v $(addprefix --lef ,$(filter-out %tech_1x_201209.lef,$(LEFS))) \
	    --limits signoff/$(DESIGN_TOP).limits.toml --tcl $(FLOW_DIR)/plan.tcl --json $(FLOW_DIR)/plan.json
	@echo "floorplan: running the floorplan stage"
	@$(FLOW_ENV) FLOW_NETLIST=$(SYNTH_DIR)/$(DESIGN_TOP).v $(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/floorplan.log; exit 1; }
	@grep -E "^floorplan:|^scan:|utilization" $(FLOW_DIR)/floorplan.log

floorplan: $(FLOW_DIR)/floorplan.odb

# Placement

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/floorplan.odb always
	@$(call stamp,$@,$(FLOW_DIR)/floorplan.def $(wildcard constraints/*) flow/place.tcl flow/scan_stitch.tcl \
	    flow/libraries.tcl flow/report_mode.tcl,$(LEFS) $(SLOW_LIBS) $(DONT_USE) $(MODES))

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.stamp
	@echo "place: running the placement stage"
	@$(FLOW_ENV) $(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/place.log 2>&1 || { tail -20 $(FLOW_DIR)/place.log; exit 1; }
	@grep -E "^place:|^scan:" $(FLOW_DIR)/place.log
	@for mode in $(MODES); do \
	    $(FLOW_ENV) FLOW_MODE=$$mode FLOW_SDC=constraints/dpd_estimator_$$mode.sdc $(PNR_RUN) flow/report_mode.tcl \
	        > $(FLOW_DIR)/placed_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/placed_$$mode.log; exit 1; }; \
	    grep "^timing:" $(FLOW_DIR)/placed_$$mode.log; \
	done
	@python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --plan $(FLOW_DIR)/plan.json $(addprefix --lef ,$(LEFS))

place: $(FLOW_DIR)/placed.odb

# Clock trees, with setup and hold repaired at both corners, and shift hold

CORNER_ENV = $(FLOW_ENV) FLOW_FAST_LIBS="$(FAST_LIBS)" FLOW_SHIFT_SDC=constraints/dpd_estimator_shift.sdc \
    FLOW_CLOCK_SLOW_LIBS="$(CLOCK_SLOW_LIBS)" FLOW_CLOCK_FAST_LIBS="$(CLOCK_FAST_LIBS)" FLOW_CLOCK_VT=$(call VT_TAG,$(CLOCK_VT)) \
    FLOW_CLOCK_BUFFERS="$(CLOCK_BUFFERS)" FLOW_MEMORY_LEAD=$(MEMORY_TAP_LEAD)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/placed.odb always
	@$(call stamp,$@,$(FLOW_DIR)/placed.def $(wildcard constraints/*) flow/cts.tcl flow/hold_shift.tcl \
	    flow/libraries.tcl $(PNR_HOOKS)/stage_options.tcl,$(LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(CLOCK_SLOW_LIBS) $(CLOCK_FAST_LIBS) $(DONT_USE) $(CLOCK_BUFFERS) $(MEMORY_TAP_LEAD))

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp
	@echo "cts: running the clock tree stage"
	@$(CORNER_ENV) $(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/cts.log 2>&1 || { tail -20 $(FLOW_DIR)/cts.log; exit 1; }
	@grep -E "^cts:" $(FLOW_DIR)/cts.log
	@$(CORNER_ENV) $(PNR_RUN) flow/hold_shift.tcl > $(FLOW_DIR)/hold_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/hold_shift.log; exit 1; }

cts: $(FLOW_DIR)/cts.odb

# Global and detailed routing, with setup and hold repaired on the global routes

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/cts.odb always
	@$(call stamp,$@,$(FLOW_DIR)/cts.odb $(wildcard constraints/*) flow/route.tcl flow/libraries.tcl $(PNR_HOOKS)/stage_options.tcl,$(MAIN_SDC))

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/route.stamp
	@echo "route: running the routing stage"
	@$(CORNER_ENV) $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/route.log 2>&1 || { tail -20 $(FLOW_DIR)/route.log; exit 1; }

route: $(FLOW_DIR)/routed.odb

# Clock ECO on the routed design: clock gates of a domain over its skew limit tapped higher

CLOCK_SKEW_LIMIT ?= 60
CLOCK_SKEW_AIM ?= 50

$(FLOW_DIR)/clock_eco.stamp: $(FLOW_DIR)/routed.odb always
	@$(call stamp,$@,$(FLOW_DIR)/routed.odb $(wildcard constraints/*) flow/clock_eco.tcl,$(MAIN_SDC) \
	    $(SLOW_LIBS) $(CLOCK_SLOW_LIBS) $(CLOCK_SKEW_LIMIT) $(CLOCK_SKEW_AIM))

$(FLOW_DIR)/routed_clock.odb: $(FLOW_DIR)/clock_eco.stamp
	@echo "clock eco: checking the routed clock trees"
	@$(CORNER_ENV) FLOW_CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) FLOW_CLOCK_SKEW_AIM=$(CLOCK_SKEW_AIM) \
	    $(PNR_RUN) flow/clock_eco.tcl > $(FLOW_DIR)/clock_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/clock_eco.log; exit 1; }
	@grep "^clock eco:" $(FLOW_DIR)/clock_eco.log

clock-eco: $(FLOW_DIR)/routed_clock.odb

# Repair on the routed design: the main mode, then shift

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/routed_clock.odb always
	@$(call stamp,$@,$(FLOW_DIR)/routed_clock.odb $(wildcard constraints/*) flow/eco.tcl flow/libraries.tcl \
	    $(wildcard $(PNR_HOOKS)/*.tcl),$(MAIN_SDC))

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp
	@echo "eco: repairing the routed design in func_a"
	@$(CORNER_ENV) FLOW_ECO_MODE=func_a FLOW_ECO_SDC=$(MAIN_SDC) FLOW_ECO_FROM=routed_clock FLOW_ECO_TO=eco_functional \
	    $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco_functional.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_functional.log; exit 1; }
	@echo "eco: repairing the routed design in shift"
	@$(CORNER_ENV) FLOW_ECO_MODE=shift FLOW_ECO_SDC=constraints/dpd_estimator_shift.sdc FLOW_ECO_FROM=eco_functional \
	    FLOW_ECO_TO=eco $(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/eco_shift.log 2>&1 || { tail -20 $(FLOW_DIR)/eco_shift.log; exit 1; }

eco: $(FLOW_DIR)/eco.odb

# Fill, extraction and the final netlist, DEF and parasitics

FINISH_FROM ?= eco

$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/$(FINISH_FROM).odb always
	@$(call stamp,$@,$(FLOW_DIR)/$(FINISH_FROM).odb $(wildcard constraints/*) flow/finish.tcl flow/libraries.tcl,$(MAIN_SDC))

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.stamp
	@echo "finish: filling and extracting $(FINISH_FROM).odb"
	@$(CORNER_ENV) FLOW_FROM=$(FINISH_FROM) $(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/finish.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/finish.log; exit 1; }

finish: $(FLOW_DIR)/final.odb

# Stream the final layout with the cells' layouts. The memories' views have no layout.

$(FLOW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final.odb
	$(PYTHON_EXE) scripts/stream_gds.py --def $(FLOW_DIR)/final.def --top $(DESIGN_TOP) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LEFS)) \
	    $(addprefix --gds ,$(foreach vt,$(FLOW_VTS) $(CLOCK_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)) \
	    --allow-empty 'fake(ram|regfile)_.*' --out $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }
	@grep "^gds:" $(FLOW_DIR)/gds.log | tail -3

gds: $(FLOW_DIR)/$(DESIGN_TOP).gds

# Constraints and taps on the placed design

SIGNOFF_CONFIG ?= signoff/$(DESIGN_TOP).toml

early: $(FLOW_DIR)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(FLOW_DIR)/early -j $(FLOW_THREADS)

# Layout pictures of the placed and the routed design

# The selection and the labels work only with the GUI loaded, which runs here without a display
PICTURE_PNG ?= $(FLOW_DIR)/placed.png
ROUTED_PNG ?= doc/images/routed.png
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_splash -gui flow/picture.tcl

picture: $(FLOW_DIR)/placed.odb
	@mkdir -p $(dir $(PICTURE_PNG))
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(FLOW_DIR)/placed.def PICTURE_PLAN=$(FLOW_DIR)/plan.json PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
	    $(PICTURE_RUN) > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }
	@echo "picture: $(PICTURE_PNG)"

picture-routed: $(FLOW_DIR)/final.odb
	@mkdir -p $(dir $(ROUTED_PNG))
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(FLOW_DIR) PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PLAN=$(FLOW_DIR)/plan.json PICTURE_PNG=$(abspath $(ROUTED_PNG)) \
	    $(PICTURE_RUN) > $(FLOW_DIR)/picture_routed.log 2>&1 || { tail -5 $(FLOW_DIR)/picture_routed.log; exit 1; }
	@echo "picture: $(ROUTED_PNG)"

# Equivalence of the last netlist to the RTL

include $(EQUIVALENCE_RULES)
