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
