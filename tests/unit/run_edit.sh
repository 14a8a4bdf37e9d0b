#!/usr/bin/env bash
# Lint the edit partition and run its unit testbench
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/unit_edit"
mkdir -p "$out"
cd "$root"

macros="rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv"
wrappers="rtl/seg_sram_256x128.sv rtl/seg_sram_256x64.sv rtl/seg_rf_128x64.sv"
units="rtl/seg_edit_sequence.sv rtl/seg_edit_header.sv rtl/seg_edit.sv"
status=0

# Waive the package constants and the scan pins, which the scan flow connects
cat > "$out/lint.vlt" <<'VLT'
`verilator_config
lint_off -rule UNUSEDPARAM -file "*seg_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*seg_edit.sv" -match "*scan_en*"
lint_off -rule UNUSEDSIGNAL -file "*seg_edit.sv" -match "*test_mode*"
lint_off -rule UNUSEDSIGNAL -file "*seg_edit.sv" -match "*scan_in*"
VLT

echo "lint seg_edit"
if ! verilator --lint-only -Wall "$out/lint.vlt" --top-module seg_edit \
    rtl/seg_pkg.sv $macros $wrappers $units > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "lint seg_edit: FAIL"
  status=1
fi

# Build the bench on a set of sources
build() {
  name=$1
  shift
  echo "build $name"
  rm -rf "$out/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module seg_edit_tb -Mdir "$out/$name" -o seg_edit_tb \
      rtl/seg_pkg.sv $macros $wrappers "$@" tests/unit/seg_edit_tb.sv > "$out/build_$name.log" 2>&1; then
    tail -20 "$out/build_$name.log"
    echo "build $name: FAIL"
    return 1
  fi
}

# Run a bench and keep its log
run() {
  name=$1
  shift
  timeout 300 "$out/$name/seg_edit_tb" "$@" > "$out/$name.log" 2>&1 || true
}

if build bench $units; then
  echo "run bench"
  run bench
  grep -v "^- " "$out/bench.log" | sed 's/^/  /'
  if [ "$(grep -v '^- ' "$out/bench.log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q "Assertion failed\|%Error" "$out/bench.log"; then
    echo "bench: pass"
  else
    echo "bench: FAIL, see $out/bench.log"
    status=1
  fi

  # Offer a copy-list access beside a lookup and expect the assertion to fire
  echo "run bench with a list access beside a lookup"
  run bench +collide
  if grep -q "Assertion failed" "$out/bench.log" && ! grep -q "BENCH PASS" "$out/bench.log"; then
    echo "collide: assertion fired as expected"
  else
    echo "collide: FAIL, the assertion did not fire, see $out/bench.log"
    status=1
  fi
else
  status=1
fi

# Break the sequence pipeline as the model did and expect the bench to fail
mutant() {
  name=$1
  pattern=$2
  replacement=$3
  sed "s/$pattern/$replacement/" rtl/seg_edit_sequence.sv > "$out/seg_edit_sequence_$name.sv"
  if cmp -s rtl/seg_edit_sequence.sv "$out/seg_edit_sequence_$name.sv"; then
    echo "$name: FAIL, pattern not found in rtl/seg_edit_sequence.sv"
    status=1
    return
  fi
  if build "$name" "$out/seg_edit_sequence_$name.sv" rtl/seg_edit_header.sv rtl/seg_edit.sv; then
    run "$name"
    grep "^FAIL" "$out/$name.log" | head -n 1 | sed 's/^/  /'
    if grep -q "BENCH FAIL" "$out/$name.log"; then
      echo "$name: bench failed as expected"
    else
      echo "$name: FAIL, the bench missed the broken pipeline, see $out/$name.log"
      status=1
    fi
  else
    status=1
  fi
}
mutant one_bypass "assign far_hit = .*;" "assign far_hit = 1'b0;"
mutant no_mask "rf_write_mask = s3_dest\[0\] ? .*;" "rf_write_mask = '1;"

if [ $status -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit $status
