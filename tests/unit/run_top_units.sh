#!/usr/bin/env bash
# Lint the top-level datapath units and run their unit testbenches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit_top"
mkdir -p "$out"
cd "$root"

# Silence the unused constants of the shared package only
cat > "$out/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*seg_pkg.sv"
VLT

status=0

# Lint every unit on its own
for unit in seg_reset_ctrl seg_ingress seg_segmenter seg_merge; do
  files="rtl/seg_pkg.sv rtl/$unit.sv"
  if [ "$unit" = seg_reset_ctrl ]; then
    files="$files rtl/seg_reset_sync.sv"
  fi
  echo "lint $unit"
  if ! verilator --lint-only -Wall "$out/lint.vlt" $files --top-module "$unit" > "$out/lint_$unit.log" 2>&1; then
    cat "$out/lint_$unit.log"
    echo "lint $unit: FAIL"
    status=1
  fi
done

# Build and run each testbench
for unit in seg_ingress seg_segmenter; do
  bench="${unit}_tb"
  echo "build $bench"
  rm -rf "$out/$bench"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 \
      --top-module "$bench" -Mdir "$out/$bench" \
      rtl/seg_pkg.sv "rtl/$unit.sv" "tests/unit/$bench.sv" > "$out/build_$bench.log" 2>&1; then
    tail -20 "$out/build_$bench.log"
    echo "$bench: FAIL (build)"
    status=1
    continue
  fi
  echo "run $bench"
  "$out/$bench/V$bench" | tee "$out/run_$bench.log"
  if ! grep -q "^BENCH PASS" "$out/run_$bench.log"; then
    echo "$bench: FAIL"
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "top units: PASS"
else
  echo "top units: FAIL"
fi
exit $status
