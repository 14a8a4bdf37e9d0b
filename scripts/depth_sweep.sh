#!/usr/bin/env bash
# Sustained workload at every allowed write-buffer depth
set -euo pipefail
cd "$(dirname "$0")/.."

period_ns=0.94118
failed=0

for depth in 1 2 3; do
  work=build/depth_sweep/$depth
  echo "depth $depth: copying rtl/ to $work"
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"

  # Set the depth in the copied package and make sure it took
  sed -i -E "s/(localparam int WRITE_BUFFER_DEPTH = )[0-9]+;/\1$depth;/" "$work/rtl/seg_pkg.sv"
  if ! grep -q "localparam int WRITE_BUFFER_DEPTH = $depth;" "$work/rtl/seg_pkg.sv"; then
    echo "depth $depth: WRITE_BUFFER_DEPTH not found in seg_pkg.sv"
    exit 1
  fi

  sources=("$work/rtl/seg_pkg.sv" "$work"/rtl/macros/*.sv)
  for file in "$work"/rtl/*.sv; do
    if [ "$file" != "$work/rtl/seg_pkg.sv" ]; then
      sources+=("$file")
    fi
  done
  sources+=(tb/seg_ref.sv tb/seg_top_tb.sv)

  echo "depth $depth: building"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 4 \
    --top-module seg_top_tb -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 || {
    echo "depth $depth: build failed, see $work/build.log"
    exit 1
  }

  echo "depth $depth: running the workload"
  "$work/obj/Vseg_top_tb" +test=workload "+period_ns=$period_ns" > "$work/workload.log" 2>&1 || true
  copy=$(awk '$1 == "FIGURE" && $2 == "copy_rate_pct" {print $3}' "$work/workload.log")
  ingress=$(awk '$1 == "FIGURE" && $2 == "ingress_rate_pct" {print $3}' "$work/workload.log")
  last=$(grep -v -E "^- |^FIGURE " "$work/workload.log" | tail -n 1)
  echo "depth $depth: copy_rate_pct ${copy:-missing}, ingress_rate_pct ${ingress:-missing}, last line: $last"

  # Both figures at 99 or more, and the run itself must pass
  if [ -z "$copy" ] || [ -z "$ingress" ] || [ "$last" != "BENCH PASS" ] ||
     [ "$(echo "$copy < 99" | bc)" -eq 1 ] || [ "$(echo "$ingress < 99" | bc)" -eq 1 ]; then
    echo "depth $depth: FAIL"
    failed=1
  else
    echo "depth $depth: pass"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "DEPTH SWEEP FAIL"
  exit 1
fi
echo "DEPTH SWEEP PASS"
