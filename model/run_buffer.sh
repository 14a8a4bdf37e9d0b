#!/bin/sh
# Buffer ownership model check
set -eu

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "run_buffer: rumur is not installed" >&2
  exit 1
fi

# Check the model as designed
echo "run_buffer: compiling model/buffer.m"
rumur --threads 4 model/buffer.m -o "$out/buffer.c"
cc -O2 -mcx16 -o "$out/buffer" "$out/buffer.c" -lpthread
echo "run_buffer: checking (time-out 300 s)"
status=0
timeout 300 "$out/buffer" > "$out/buffer.log" 2>&1 || status=$?
grep -A2 "^State Space Explored" "$out/buffer.log" || true
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/buffer.log"; then
  grep -A3 "error trace for" "$out/buffer.log" || true
  echo "run_buffer: FAIL, see $out/buffer.log (exit $status)" >&2
  exit 1
fi
echo "run_buffer: buffer model passes"

# Hand over on the last cell's wr_done alone, which must give a stale read; one thread keeps the search order, and so the errors found, the same on every run
echo "run_buffer: checking without the all-bank hand-over rule"
sed 's/^  HANDOVER_ALL_BANKS : true;/  HANDOVER_ALL_BANKS : false;/' model/buffer.m > "$out/buffer_last_bank.m"
if ! grep -q "^  HANDOVER_ALL_BANKS : false;" "$out/buffer_last_bank.m"; then
  echo "run_buffer: FAIL, hand-over switch not found in model/buffer.m" >&2
  exit 1
fi
rumur --threads 1 --max-errors 1000 "$out/buffer_last_bank.m" -o "$out/buffer_last_bank.c"
cc -O2 -mcx16 -o "$out/buffer_last_bank" "$out/buffer_last_bank.c" -lpthread
timeout 300 "$out/buffer_last_bank" > "$out/buffer_last_bank.log" 2>&1 || true
if ! grep -q "stale read" "$out/buffer_last_bank.log"; then
  echo "run_buffer: FAIL, the stale read was not found without the hand-over rule" >&2
  exit 1
fi
echo "run_buffer: stale read found without the hand-over rule, as expected"
echo "run_buffer: PASS"
