#!/usr/bin/env bash
# Bank partition unit bench at every write-buffer depth

set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/unit_bank
mkdir -p ${build}
sources="rtl/seg_pkg.sv rtl/macros/fakeram_256x128.sv rtl/macros/fakeram_256x64.sv rtl/seg_sram_256x128.sv rtl/seg_sram_256x64.sv rtl/seg_bank.sv tests/unit/seg_bank_tb.sv"
status=0

# Build one bench per depth
for depth in 1 2 3; do
  echo "building depth ${depth}"
  verilator --binary --timing --assert -Wno-fatal -j 2 --timescale 1ns/1ps \
    --top-module seg_bank_tb -GWRITE_BUFFER_DEPTH=${depth} -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir ${build}/depth${depth} -o seg_bank_tb ${sources} > ${build}/depth${depth}.build.log 2>&1 \
    || { echo "depth ${depth}: build failed, see ${build}/depth${depth}.build.log"; exit 1; }
done

# Run each depth
for depth in 1 2 3; do
  echo "running depth ${depth}"
  log=${build}/depth${depth}.log
  timeout 60 ${build}/depth${depth}/seg_bank_tb > ${log} 2>&1 || true
  grep -E "done|FAIL" ${log} | sed "s/^/  /"
  if [ "$(grep -v '^- ' ${log} | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|Assertion failed\|%Error" ${log}; then
    echo "depth ${depth}: pass"
  else
    echo "depth ${depth}: FAIL, see ${log}"
    status=1
  fi
done

# Break the write credits and expect the overrun assertion to fire
echo "running depth 2 without write credits"
log=${build}/overrun.log
timeout 60 ${build}/depth2/seg_bank_tb +overrun > ${log} 2>&1 || true
if grep -q "Assertion failed" ${log} && ! grep -q "BENCH PASS" ${log}; then
  echo "overrun: assertion fired as expected"
else
  echo "overrun: FAIL, the assertion did not fire, see ${log}"
  status=1
fi

if [ ${status} -eq 0 ]; then
  echo "BENCH PASS"
else
  echo "BENCH FAIL"
fi
exit ${status}
