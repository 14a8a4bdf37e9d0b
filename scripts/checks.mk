# Project checks beyond the sign-off command

CHECKS_THREADS ?= 2
CHECKS_OUT := build/checks

.PHONY: xcheck slvt-share ir-total ir-top ir-top-bad-input copy-latency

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

# Static IR drop of the top, each hardened block's current fed along its supply pins
ir-top:
	@mkdir -p $(CHECKS_OUT)
	set -o pipefail; IR_OUT=$(CHECKS_OUT) openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/ir_top.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/ir_top.log

# The same check, seen to fail with the top's via stacks over u_bank2 deleted in memory
ir-top-bad-input:
	@mkdir -p $(CHECKS_OUT)/ir_top_bad_input
	IR_BAD_INPUT=stacks:u_bank2 IR_OUT=$(CHECKS_OUT)/ir_top_bad_input \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit scripts/ir_top.tcl \
	  > $(CHECKS_OUT)/ir_top_bad_input.log 2>&1; status=$$?; cat $(CHECKS_OUT)/ir_top_bad_input.log; \
	if [ $$status -ne 0 ] && grep -q '^ir-top: FAIL' $(CHECKS_OUT)/ir_top_bad_input.log; then \
	  echo "ir-top-bad-input: caught: $$(grep -m 1 '^ir-top: FAIL' $(CHECKS_OUT)/ir_top_bad_input.log)"; \
	else \
	  echo "ir-top-bad-input: FAIL  the check did not fail without the stacks over u_bank2 (exit $$status)"; exit 1; \
	fi

# Copy issue to east edge, in cycles
copy-latency:
	CHECKS_THREADS=$(CHECKS_THREADS) bash scripts/copy_latency.sh

# Flat timing across the hierarchy: every level's routed netlist and parasitics,
# setup and hold at SS and hold at FF, in both modes; any negative slack fails
FLAT_OUT := build/flat
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  checks=$$([ $$corner = SS ] && echo 2 || echo 1); \
	  rm -f $(FLAT_OUT)/flat_$${mode}_$$corner.txt $(FLAT_OUT)/flat_$${mode}_$$corner*.rpt; \
	  MODE=$$mode CORNER=$$corner OUT=$(FLAT_OUT) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    sta -no_init -no_splash -exit flow/scripts/flat_timing.tcl > $(FLAT_OUT)/flat_$${mode}_$$corner.log 2>&1 \
	    || { echo "flat-timing: $$mode $$corner did not finish, see $(FLAT_OUT)/flat_$${mode}_$$corner.log"; status=1; }; \
	  cat $(FLAT_OUT)/flat_$${mode}_$$corner.txt 2>/dev/null; \
	  awk -v checks=$$checks -v name="$$mode $$corner" \
	    '/^flat / { seen++; if ($$5 != "WNS" || $$6 !~ /^[-+0-9.]+$$/) bad++; else if ($$6 < 0) missed++ } \
	     END { if (seen != checks || bad) { print "flat-timing: FAIL  " name ": " seen + 0 " of " checks " checks read"; exit 1 } \
	           if (missed) { print "flat-timing: FAIL  " name ": negative slack"; exit 1 } }' \
	    $(FLAT_OUT)/flat_$${mode}_$$corner.txt 2>/dev/null || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "flat-timing: PASS"; else echo "flat-timing: FAIL"; fi; exit $$status

# The floorplan and scan check of every level's placed database
.PHONY: floorplan-check
floorplan-check:
	@mkdir -p $(CHECKS_OUT)
	@status=0; for level in seg_bank seg_edit seg_top; do \
	  $(MAKE) --no-print-directory -f flow/flow.mk $$level-check || status=1; \
	  cp build/$$level/check.log $(CHECKS_OUT)/floorplan_$$level.log 2>/dev/null || status=1; \
	done; exit $$status

# The floorplan check, seen to fail on spoiled copies of the bank's placed database
.PHONY: floorplan-bad-inputs
floorplan-bad-inputs:
	bash tests/floorplan/run_bad_inputs.sh
