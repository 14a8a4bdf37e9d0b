#!/usr/bin/env bash
# Scan shift simulation of one level's final netlist
set -u -o pipefail

usage="usage: $0 seg_bank|seg_edit|seg_top [--netlist FILE] [--break-link CHAIN] [--wrong-length CHAIN]"
level=${1:-}
shift || true
netlist=build/$level/final.v
# Build a bad input on request: a chain cut in its middle, or a table that expects one flop more
break_chain=""
long_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --break-link) break_chain=$2; shift 2 ;;
    --wrong-length) long_chain=$2; shift 2 ;;
    *) echo "$usage"; echo "scan shift $level: FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "scan: $1"
  echo "scan shift $level: FAIL"
  exit 1
}

case $level in
  seg_bank|seg_edit) width=8; defines=() ;;
  seg_top) width=48; defines=(-DSCAN_AXI_CLK) ;;
  *) fail "$usage" ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
run=$level${break_chain:+-break-link-$break_chain}${long_chain:+-wrong-length-$long_chain}
work=build/scan_sim/$run
start=$(date +%s)

# Check tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -d "$platform/lib/NLDM" ] || fail "no Liberty under $platform"
rm -rf "$work"
mkdir -p "$work"

# Chain table and netlists, the partitions' linked in at the top
echo "scan: $level on $netlist"
options=()
[ -n "$break_chain" ] && options+=(--break-link "$break_chain")
[ -n "$long_chain" ] && options+=(--wrong-length "$long_chain")
python3 tests/scan/scan_chains.py --level $level --netlist "$netlist" --work "$work" "${options[@]}" \
  || fail "no chain table"
mapfile -t netlists < "$work/netlists.txt"

# Model the cells from the kit's Liberty, the SRAMs from rtl/macros
macros=()
known=()
for model in rtl/macros/*.sv; do
  name=$(basename "$model" .sv)
  if grep -q "^ *$name " "${netlists[@]}"; then
    macros+=("$model")
    known+=("$name")
  fi
done
python3 tests/scan/cell_models.py --platform "$platform" --netlist "${netlists[@]}" \
  --known "${known[@]}" --out "$work/cells.v" || fail "cell models"

# Compile and shift
echo "scan: compiling ${#netlists[@]} netlists with ${#macros[@]} SRAM models"
iverilog -g2012 -o "$work/sim.vvp" -DSCAN_DUT=$level "${defines[@]}" \
  -Pscan_shift_tb.SCAN_WIDTH=$width tests/scan/scan_shift_tb.sv "${netlists[@]}" \
  "$work/cells.v" "${macros[@]}" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile"; }
echo "scan: set up and compiled in $(( $(date +%s) - start )) s"
timeout 3600 vvp -n "$work/sim.vvp" +chains="$work/chains.txt" +level=$level 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "scan: $level took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q "^scan shift $level: PASS" "$work/sim.log" && exit 0
grep -q "^scan shift $level: FAIL" "$work/sim.log" && exit 1
fail "no verdict in $work/sim.log"
