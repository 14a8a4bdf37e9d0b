#!/usr/bin/env bash
# Run one openroad stage with its log
set -u -o pipefail

log=$1
script=$2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
echo "flow: $LEVEL $(basename "$script" .tcl) -> $log"
openroad -no_init -no_splash -threads "$NUM_THREADS" -exit "$script" 2>&1 | tee "$log"
status=$?
elapsed=$(( $(date +%s) - start ))
echo "flow: $LEVEL $(basename "$script" .tcl) took ${elapsed} s, exit $status" | tee -a "$log"
if grep -q "^\[ERROR" "$log"; then
  status=1
fi

# Fail on a constraint that names nothing
if grep -E "^\[WARNING STA-[0-9]+\].*not found" "$log"; then
  echo "flow: a constraint matches nothing" | tee -a "$log"
  status=1
fi
exit $status
