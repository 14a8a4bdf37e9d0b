#!/usr/bin/env bash
# Four-state simulation of the top after reset
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl=${RTL_DIR:-rtl}
out=${CHECKS_OUT:-build/checks}/xcheck
mkdir -p "$out"

# Gather the package first, then the memory models and the units
sources=("$rtl/seg_pkg.sv" "$rtl"/macros/*.sv)
for file in "$rtl"/*.sv; do
  if [ "$file" != "$rtl/seg_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=(tests/xcheck/seg_top_xcheck_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL  cannot run: $file is missing"
    exit 1
  fi
done

# Compile with Icarus; concurrent assertions are left to the two-state benches
echo "xcheck: compiling ${#sources[@]} files from $rtl with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -gsupported-assertions -o "$out/seg_top_xcheck.vvp" -s seg_top_xcheck_tb \
  "${sources[@]}" > "$out/compile.log" 2>&1; then
  echo "xcheck: Icarus cannot compile the RTL:"
  grep -E "^[^ :]+:[0-9]+: (error|syntax error|sorry|assert)" "$out/compile.log" |
  grep -v "sorry: constant selects in always_\* processes" | sort -u -t: -k1,1 -k2,2n | head -n 20 |
  while IFS=: read -r file line message; do
    echo "  $file:$line:$message"
    echo "    $(sed -n "${line}p" "$file" | sed 's/^ *//')"
  done
  echo "xcheck: FAIL  cannot run, see $out/compile.log"
  exit 1
fi

# Simulate reset, idle, register accesses and one packet
echo "xcheck: simulating $*"
timeout 1200 vvp -n "$out/seg_top_xcheck.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep -E "^xcheck:|ERROR|X/Z" "$out/run.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK" "$out/run.log"; then
  echo "xcheck: FAIL  cannot run: the simulation stopped (exit $status), see $out/run.log"
  exit 1
fi
if grep -q "^XCHECK PASS" "$out/run.log"; then
  echo "xcheck: PASS  no control output unknown after reset"
  exit 0
fi
echo "xcheck: FAIL  see $out/run.log"
exit 1
