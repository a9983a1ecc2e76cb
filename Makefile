# Cabimas-DPD estimator

include flow.mk
include model.mk
include sim.mk

# Remove a stage's result when its recipe or its check fails, so that the next run repeats it
.DELETE_ON_ERROR:

SIGNOFF_OUT ?= build/signoff

.PHONY: ci function floorplan-check-test

# Run the RTL checks of the sign-off: lock, design, bench and mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function -j $(FLOW_THREADS)

# Show the floorplan check failing on a bad layout
floorplan-check-test:
	bash tests/test_check_floorplan.sh

# Run what every landing must pass, in order
ci:
	@echo "ci: function checks"
	$(MAKE) function
	@echo "ci: reference model"
	$(MAKE) model
	@echo "ci: synthesis and placement at full size"
	$(MAKE) place
	@echo "ci: early sign-off of the placed design in every mode"
	$(MAKE) early
	@echo "ci: floorplan check on a bad input"
	$(MAKE) floorplan-check-test
	@echo "ci: equivalence of the placed netlist to the RTL"
	$(MAKE) eqcheck
	@echo "ci: 6 passed, 0 failed"
