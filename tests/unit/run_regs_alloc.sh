#!/usr/bin/env bash
# Lint and simulate the register unit and the allocator
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit_regs"
threads=2
status=0
mkdir -p "$out"
cd "$root" || exit 1

# Waive the package constants that a unit does not use
waiver="$out/package.vlt"
cat >"$waiver" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*/seg_pkg.sv"
VLT

# Lint each unit with every warning
lint() {
  local top=$1
  shift
  echo "lint: $top"
  if ! verilator --lint-only -Wall --top-module "$top" "$waiver" rtl/seg_pkg.sv "$@"; then
    echo "lint: $top FAILED"
    status=1
  fi
}

lint seg_alloc rtl/seg_alloc.sv rtl/seg_sram_256x32.sv rtl/macros/fakeram7_256x32.sv
lint seg_regs rtl/seg_regs.sv rtl/seg_axi_engine.sv

# Build and run one bench
bench() {
  local top=$1
  shift
  echo "bench: $top build"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
      --threads "$threads" --top-module "$top" -Mdir "$out/$top" \
      rtl/seg_pkg.sv "$@" >"$out/$top.build.log" 2>&1; then
    echo "bench: $top build FAILED (see $out/$top.build.log)"
    status=1
    return
  fi
  echo "bench: $top run"
  if ! timeout 300 "$out/$top/V$top" 2>&1 | tee "$out/$top.log"; then
    status=1
  fi
  if ! grep -q "^BENCH PASS" "$out/$top.log"; then
    echo "bench: $top FAILED"
    status=1
  fi
}

bench seg_alloc_tb rtl/seg_alloc.sv rtl/seg_sram_256x32.sv rtl/macros/fakeram7_256x32.sv tests/unit/seg_alloc_tb.sv
bench seg_regs_tb rtl/seg_regs.sv rtl/seg_axi_engine.sv tests/unit/seg_regs_tb.sv

if [ "$status" -eq 0 ]; then
  echo "run_regs_alloc: PASS"
else
  echo "run_regs_alloc: FAIL"
fi
exit "$status"
