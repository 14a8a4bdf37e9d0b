#!/usr/bin/env bash
# Lint and simulate the scheduler, and check the buffer model
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit_sched"
threads=4
status=0
mkdir -p "$out"
cd "$root" || exit 1

sources=(rtl/seg_pkg.sv rtl/seg_sched_credit.sv rtl/seg_sched_expand.sv rtl/seg_sched_context.sv rtl/seg_sched.sv)

# Waive the package constants that the scheduler does not use
waiver="$out/package.vlt"
cat >"$waiver" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/seg_pkg.sv"
VLT

# Lint with every warning
echo "lint: seg_sched"
if ! verilator --lint-only -Wall --top-module seg_sched "$waiver" "${sources[@]}"; then
  echo "lint: seg_sched FAILED"
  status=1
fi

# Build and run the bench
echo "bench: seg_sched_tb build"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --threads "$threads" --top-module seg_sched_tb -Mdir "$out/seg_sched_tb" \
    "${sources[@]}" tests/unit/seg_sched_tb.sv >"$out/seg_sched_tb.build.log" 2>&1; then
  echo "bench: seg_sched_tb build FAILED (see $out/seg_sched_tb.build.log)"
  status=1
else
  echo "bench: seg_sched_tb run"
  if ! timeout 300 "$out/seg_sched_tb/Vseg_sched_tb" 2>&1 | tee "$out/seg_sched_tb.log"; then
    status=1
  fi
  if ! grep -q "^seg_sched_tb: PASS" "$out/seg_sched_tb.log"; then
    echo "bench: seg_sched_tb FAILED"
    status=1
  fi
fi

# Check the buffer ownership model
if [ "${SKIP_MODEL:-0}" != "1" ]; then
  if ! model/run_buffer.sh; then
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "run_sched: PASS"
else
  echo "run_sched: FAIL"
fi
exit "$status"
