# Capture FIFO proof

FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 2
# prove_addr3 proves the reference FIFO's size too, in about five more minutes
FORMAL_TASKS ?= prove_addr2 cover_addr2

.PHONY: fifo-proof fifo-proof-test

# Prove the capture FIFO across its resets and crossings, and reach every cover
fifo-proof:
	FORMAL_JOBS=$(FORMAL_JOBS) sh tests/formal/run.sh . $(FORMAL_DIR)/proof $(FORMAL_TASKS)

# Show the proof failing on bad copies of the design
fifo-proof-test:
	FORMAL_DIR=$(FORMAL_DIR) FORMAL_JOBS=$(FORMAL_JOBS) sh tests/test_fifo_proof.sh
