# Cabimas-DPD estimator

include flow.mk
include model.mk
include sim.mk
include views.mk
include reports.mk
include switch_over.mk
include formal.mk

# Remove a stage's result when its recipe or its check fails, so that the next run repeats it
.DELETE_ON_ERROR:

SIGNOFF_OUT ?= build/signoff

.PHONY: ci function route-check route-timing early-routed floorplan-check-test floorplan-final script-tests signoff
SIGNOFF_THREADS ?= 4
# Timing sessions of make views side by side, each holding the final layout
VIEWS_JOBS ?= 3
# --record renews runs/signoff.csv from the whole run, and --release applies the release bars
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

# Run the RTL checks of the sign-off: lock, design, bench, coverage and mutants
FUNCTION_THREADS ?= $(FLOW_THREADS)
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(FUNCTION_THREADS)

# Run the sign-off's layout checks on the routed design: placement, memories, supplies and routing
ROUTE_CHECKS ?= placement,macros,grid,routing
ROUTE_THREADS ?= $(SIGNOFF_THREADS)

# Read the routed layout before fill. The fillers are four fifths of its instances, and the
# sign-off runs its tools side by side only as far as its memory estimate, which grows with the
# database, allows.
ROUTE_LAYOUT ?= final_unfilled
route-check: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -D layout=$(ROUTE_LAYOUT) --only $(ROUTE_CHECKS) --out $(SIGNOFF_OUT)/route -j $(ROUTE_THREADS)

# Run the sign-off's slack check with extracted parasitics in every mode and corner. It is a run of
# its own so that the routing check's tiles need not wait for the timing sessions' memory.
ROUTE_TIMING_THREADS ?= $(SIGNOFF_THREADS)
route-timing: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -D layout=$(ROUTE_LAYOUT) --only parasitics,slack --out $(SIGNOFF_OUT)/route_timing -j $(ROUTE_TIMING_THREADS)

# Hold the routed netlist's constraints to the specification, as the early run does on the placed
# design: no unconstrained endpoint, no exception that matches nothing. The whole run's own audit
# with parasitics, which also judges the reference pins, runs in make signoff.
EARLY_ROUTED_THREADS ?= $(SIGNOFF_THREADS)
early-routed: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/$(ROUTE_LAYOUT).def --out $(SIGNOFF_OUT)/early_routed -j $(EARLY_ROUTED_THREADS)

# Show the floorplan check failing on a bad layout
floorplan-check-test:
	bash tests/test_check_floorplan.sh

# Hold the final layout to the floorplan and scan targets
floorplan-final: $(FLOW_DIR)/final.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --plan $(FLOW_DIR)/plan.json $(addprefix --lef ,$(LEFS))

# Show each of the project's own checks failing on a bad input
script-tests:
	bash tests/test_check_floorplan.sh
	$(MAKE) scan-shift-test NETLIST=$(FLOW_DIR)/final.v
	$(MAKE) reset-sim-test
	bash tests/test_clock_tree.sh
	bash tests/test_vt_share.sh
	bash tests/test_bumps.sh
	bash tests/test_views.sh
	bash tests/test_handoff_sdc.sh
	sh tests/test_switch_over.sh

# Rebuild to GDS and the hand-off views, then run the whole sign-off and, beside it, the project's
# own checks. The views come first, because the sign-off compares the committed views with them.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_CHECKS ?= scan-shift reset-sim clock-tree vt-share floorplan-final script-tests
signoff: $(FLOW_DIR)/$(DESIGN_TOP).gds
	@status=0; \
	echo "signoff: make views"; \
	$(MAKE) -j $(VIEWS_JOBS) views || { echo "signoff: views failed"; status=1; }; \
	echo "signoff: whole sign-off run, log in $(SIGNOFF_OUT)/full.log"; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_THREADS) \
	    $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) > $(SIGNOFF_OUT)/full.log 2>&1 & run=$$!; \
	for target in $(SIGNOFF_CHECKS); do \
	    echo "signoff: make $$target"; \
	    $(MAKE) $$target NETLIST=$(FLOW_DIR)/final.v || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	wait $$run || { echo "signoff: the whole sign-off did not pass"; status=1; }; \
	cat $(SIGNOFF_OUT)/full.log; \
	exit $$status

# Run what every landing must pass. The RTL checks and the reference model run beside the flow, the
# early sign-off starts once the design is placed, and the routed design's checks run side by side.
# -k lets every check finish, and -O prints each check's output in one piece when it ends. The timing
# run gets nine cores so that its nine sessions, one for each mode and corner, run at once.
CI_JOBS ?= 8
CI_FUNCTION_THREADS ?= 6
CI_ROUTE_THREADS ?= 4
CI_ROUTE_TIMING_THREADS ?= 9
# Seven workers let the early run's three constraint audits, one a mode, run together
CI_EARLY_ROUTED_THREADS ?= 7
CI_CHECKS = function model early floorplan-final floorplan-check-test route-check route-timing early-routed ci-equivalence \
    fifo-proof fifo-proof-test

ci:
	@echo "ci: $(words $(CI_CHECKS)) checks, the RTL checks beside the flow"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O ci-checks FUNCTION_THREADS=$(CI_FUNCTION_THREADS) ROUTE_THREADS=$(CI_ROUTE_THREADS) \
	    ROUTE_TIMING_THREADS=$(CI_ROUTE_TIMING_THREADS) EARLY_ROUTED_THREADS=$(CI_EARLY_ROUTED_THREADS) \
	    && status=passed || status=failed; \
	echo "ci: $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status = passed

.PHONY: ci-checks ci-equivalence
ci-checks: $(CI_CHECKS)

# Prove the routed netlist once the flow has written it
ci-equivalence: $(FLOW_DIR)/final.odb
	$(MAKE) --no-print-directory equivalence
