# Cabimas-DPD estimator

include flow.mk
include model.mk
include sim.mk
include views.mk
include switch_over.mk

# Remove a stage's result when its recipe or its check fails, so that the next run repeats it
.DELETE_ON_ERROR:

SIGNOFF_OUT ?= build/signoff

.PHONY: ci function route-check floorplan-check-test floorplan-final script-tests signoff
SIGNOFF_THREADS ?= 4
# --record renews runs/signoff.csv from the whole run, and --release applies the release bars
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?=

# Run the RTL checks of the sign-off: lock, design, bench, coverage and mutants
FUNCTION_THREADS ?= $(FLOW_THREADS)
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(FUNCTION_THREADS)

# Run the sign-off's layout and timing checks on the routed design: placement, memories, supplies,
# routing, and timing with its constraints in every mode
ROUTE_CHECKS ?= placement,macros,grid,routing,parasitics,slack,sdc,constrained
ROUTE_THREADS ?= $(SIGNOFF_THREADS)
route-check: $(FLOW_DIR)/final.odb
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --only $(ROUTE_CHECKS) --out $(SIGNOFF_OUT)/route -j $(ROUTE_THREADS)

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
	$(MAKE) -j 3 views || { echo "signoff: views failed"; status=1; }; \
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
# -k lets every check finish, and -O prints each check's output in one piece when it ends.
CI_JOBS ?= 6
CI_FUNCTION_THREADS ?= 6
CI_ROUTE_THREADS ?= 8
CI_CHECKS = function model early floorplan-final floorplan-check-test route-check ci-equivalence

ci:
	@echo "ci: $(words $(CI_CHECKS)) checks, the RTL checks beside the flow"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) -O ci-checks FUNCTION_THREADS=$(CI_FUNCTION_THREADS) ROUTE_THREADS=$(CI_ROUTE_THREADS) \
	    && status=passed || status=failed; \
	echo "ci: $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status = passed

.PHONY: ci-checks ci-equivalence
ci-checks: $(CI_CHECKS)

# Prove the routed netlist once the flow has written it
ci-equivalence: $(FLOW_DIR)/final.odb
	$(MAKE) --no-print-directory equivalence
