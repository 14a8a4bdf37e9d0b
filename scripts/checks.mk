# Project checks beyond the sign-off command

CHECKS_THREADS ?= 2
CHECKS_OUT := build/checks

.PHONY: xcheck slvt-share ir-total copy-latency

# Four-state simulation of the top: no unknown control output after reset
xcheck:
	CHECKS_THREADS=$(CHECKS_THREADS) bash scripts/xcheck.sh

# SLVT share of every level's final or placed database
slvt-share:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/slvt_share.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/slvt_share.log

# Static IR drop of the top and each partition, added
ir-total:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; python3 scripts/ir_total.py 2>&1 | tee $(CHECKS_OUT)/ir_total.log

# Copy issue to east edge, in cycles
copy-latency:
	CHECKS_THREADS=$(CHECKS_THREADS) bash scripts/copy_latency.sh

# Flat timing across the hierarchy: every level's routed netlist and parasitics,
# setup at SS and hold at FF, in both modes
FLAT_OUT := build/flat
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  MODE=$$mode CORNER=$$corner OUT=$(FLAT_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 \
	    || { echo "flat-timing: $$mode $$corner did not finish, see $(FLAT_OUT)/flat_$${mode}_$$corner.log"; status=1; }; \
	  test -s $(FLAT_OUT)/flat_$${mode}_$$corner.txt || status=1; \
	  cat $(FLAT_OUT)/flat_$${mode}_$$corner.txt 2>/dev/null; \
	done; done; exit $$status

# The floorplan check, seen to fail on spoiled copies of the bank's placed database
.PHONY: floorplan-bad-inputs
floorplan-bad-inputs:
	bash tests/floorplan/run_bad_inputs.sh
