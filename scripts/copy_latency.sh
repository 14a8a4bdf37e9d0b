#!/usr/bin/env bash
# Copy issue to east edge latency
set -u -o pipefail
cd "$(dirname "$0")/.."

limit=7
rtl=${RTL_DIR:-rtl}
out=${CHECKS_OUT:-build/checks}/latency
threads=${CHECKS_THREADS:-2}
mkdir -p "$out"

# Gather the package first, then the memory models and the units
sources=("$rtl/seg_pkg.sv" "$rtl"/macros/*.sv)
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/seg_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=(tests/latency/seg_copy_latency_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "copy-latency: FAIL  cannot run: $file is missing"
    exit 1
  fi
done

# Build the bench
echo "copy-latency: building from ${#sources[@]} files in $rtl"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs "$threads" \
  --top-module seg_copy_latency_tb -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 10 "%Error" "$out/build.log"
  echo "copy-latency: FAIL  cannot run: the build failed, see $out/build.log"
  exit 1
fi

# Run it and read the measured figure
echo "copy-latency: simulating two unicast packets and one multicast packet"
timeout 600 "$out/obj/Vseg_copy_latency_tb" > "$out/run.log" 2>&1
status=$?
grep "^latency:\|ERROR " "$out/run.log"
measured=$(awk '$1 == "FIGURE" && $2 == "copy_latency_max_cycles" { print $3 }' "$out/run.log")
fastest=$(awk '$1 == "FIGURE" && $2 == "copy_latency_min_cycles" { print $3 }' "$out/run.log")
if [ $status -ne 0 ] || ! grep -q "^LATENCY DONE" "$out/run.log" || [ -z "$measured" ]; then
  grep -m 3 "%Error" "$out/run.log"
  echo "copy-latency: FAIL  the simulation stopped or missed copies (exit $status), see $out/run.log"
  exit 1
fi

if [ "$measured" -le "$limit" ]; then
  verdict=PASS
else
  verdict=FAIL
fi
echo "copy-latency: $verdict  copy issue to eg_valid $fastest to $measured cycles, at most $limit"
[ $verdict = PASS ]
