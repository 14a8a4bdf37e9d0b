#!/usr/bin/env bash
# Top-level testbench: build once with Verilator, then run every run
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/tb
period_ns=0.94118
runs=(workload cells64 long_packets unicast_mix dr1_hazard dr2_leak core_reset axi_reset table_writes hot_bank seq_bypass credit_array)
if [ $# -gt 0 ]; then
  runs=("$@")
fi
mkdir -p "$out"

# Package first, then the memory models, the units and the testbench
sources=(rtl/seg_pkg.sv rtl/macros/*.sv)
for file in rtl/*.sv; do
  if [ "$file" != rtl/seg_pkg.sv ]; then
    sources+=("$file")
  fi
done
sources+=(tb/seg_ref.sv tb/seg_top_tb.sv)

echo "building seg_top_tb from ${#sources[@]} files"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
  --top-module seg_top_tb -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1 || {
  grep -E "%Error" "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
}
echo "built in $(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)") s"

# Run each, keeping its log
failed=0
total=0
printf '%-14s %-6s %8s  %s\n' run result seconds figures
for run in "${runs[@]}"; do
  log="$out/$run.log"
  start=$(date +%s.%N)
  "$out/obj/Vseg_top_tb" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E "^- |^FIGURE " "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | awk '{printf "%s=%s ", $2, $3}' || true)
  printf '%-14s %-6s %8.2f  %s\n' "$run" "$result" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 3 -E "ERROR|BENCH FAIL" "$log" | sed 's/^/    /'
  fi
done
printf 'all runs: %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
