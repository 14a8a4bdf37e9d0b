# Hypostyle-SEG build

SHELL := /bin/bash
LEVELS := seg_bank seg_edit seg_top
NUM_THREADS ?= 4
export NUM_THREADS

.PHONY: all ci model units bench depth-sweep lock-check early signoff handoff clean

all: ci

# Protocol models, outside CI
model:
	bash model/run_buffer.sh
	bash model/run_sequence.sh

# Unit benches of the RTL writers
units:
	for script in tests/unit/run_*.sh; do bash $$script || exit 1; done

# Top-level testbench, every run
bench:
	bash tb/run_bench.sh

# Sustained workload at write-buffer depths 1 and 3
depth-sweep:
	bash scripts/depth_sweep.sh

# Every level from the committed files to GDS, the sign-off command at every
# level, and the project's own checks; it goes on past a failing step and fails
# at the end
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -f flow/flow.mk NUM_THREADS=$(NUM_THREADS) \
	  seg_bank-gds seg_edit-gds seg_top-gds || status=1; \
	for level in $(LEVELS); do signoff run signoff/$$level.toml || status=1; done; \
	for check in floorplan-check flat-timing slvt-share ir-top ir-total copy-latency xcheck scan-sim; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Hand-off views of every level in build/handoff
handoff:
	$(MAKE) --no-print-directory -f flow/flow.mk NUM_THREADS=$(NUM_THREADS) \
	  seg_bank-handoff seg_edit-handoff seg_top-handoff

# Everything CI runs
ci:
	bash scripts/ci.sh

-include flow/flow.mk
-include scripts/checks.mk
