#!/usr/bin/env bash
# Scan shift simulation of one level
set -u -o pipefail

level=${1:-}
shift || true
# Build a bad input on request: a chain cut in its middle, or a table that expects one flop more
break_chain=""
long_chain=""
while [ $# -gt 0 ]; do
  case $1 in
    --break-link) break_chain=$2; shift 2 ;;
    --wrong-length) long_chain=$2; shift 2 ;;
    *) echo "usage: $0 LEVEL [--break-link CHAIN] [--wrong-length CHAIN]"; echo "scan shift: FAIL"; exit 1 ;;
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
  *) fail "usage: $0 seg_bank|seg_edit|seg_top [--break-link CHAIN] [--wrong-length CHAIN]" ;;
esac

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
stitched=build/$level/scan_stitch
run=$level${break_chain:+-break-link-$break_chain}${long_chain:+-wrong-length-$long_chain}
work=build/scan_sim/$run
start=$(date +%s)

# Check tools and inputs
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $stitched.v $stitched.rpt $stitched.order; do
  [ -f "$file" ] || fail "$file is missing, run the scan stitching of $level first"
done
[ -d "$platform/lib/NLDM" ] || fail "no Liberty under $platform"
rm -rf "$work"
mkdir -p "$work"

# Take the chain table from the stitching report
awk '$1 ~ /^[0-9]+$/ && NF >= 7 { print $1, $3, $4 }' $stitched.rpt > "$work/chains.txt"
[ -s "$work/chains.txt" ] || fail "no chains in $stitched.rpt"
echo "scan: $level, $(wc -l < "$work/chains.txt") chains from $stitched.rpt"
if [ "$level" = seg_top ]; then
  echo "scan: u_bank0..3 and u_edit are black boxes here, their chains 0 to 39 run at their own levels"
fi

# Cut a chain in its middle: tie the scan input of its middle flop low
cp $stitched.v "$work/netlist.v"
if [ -n "$break_chain" ]; then
  python3 - "$work/netlist.v" $stitched.order "$break_chain" <<'EOF' || fail "cannot cut chain $break_chain"
import re, sys
netlist, order, chain = sys.argv[1], sys.argv[2], sys.argv[3]
flops = [line.split(None, 2)[2].strip() for line in open(order) if line.split()[0] == chain]
name = flops[len(flops) // 2].replace("\\", "")
text = open(netlist).read()
head = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
tail = text.index(";", head.end())
cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[head.end():tail])
open(netlist, "w").write(text[:head.end()] + cell + text[tail:])
print(f"scan: chain {chain} cut at flop {len(flops) // 2} of {len(flops)} ({name}), its SI tied low")
EOF
fi

# Expect one flop more than the chain has
if [ -n "$long_chain" ]; then
  awk -v chain="$long_chain" '$1 == chain { $2 += 1 } { print }' "$work/chains.txt" > "$work/chains.tmp"
  mv "$work/chains.tmp" "$work/chains.txt"
  echo "scan: chain $long_chain expected one flop longer than stitched"
fi

# Model the cells from the kit's Liberty, the SRAMs from rtl/macros, partitions as black boxes
macros=()
known=()
for model in rtl/macros/*.sv; do
  name=$(basename "$model" .sv)
  if grep -q "^ *$name " "$work/netlist.v"; then
    macros+=("$model")
    known+=("$name")
  fi
done
stubs=()
if [ "$level" = seg_top ]; then
  for partition in seg_bank seg_edit; do
    view=build/$partition/scan_stitch.v
    [ -f "$view" ] || view=build/$partition/synth.v
    [ -f "$view" ] || fail "no netlist of $partition for its black box"
    stubs+=("$partition=$view")
  done
fi
python3 tests/scan/cell_models.py --platform "$platform" --netlist "$work/netlist.v" \
  --known "${known[@]}" --stub "${stubs[@]}" --out "$work/cells.v" || fail "cell models"

# Compile and shift
echo "scan: compiling $level with ${#macros[@]} SRAM models"
iverilog -g2012 -o "$work/sim.vvp" -DSCAN_DUT=$level "${defines[@]}" \
  -Pscan_shift_tb.SCAN_WIDTH=$width tests/scan/scan_shift_tb.sv "$work/netlist.v" \
  "$work/cells.v" "${macros[@]}" > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "compile"; }
timeout 3600 vvp -n "$work/sim.vvp" +chains="$work/chains.txt" +level=$level 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
echo "scan: $level took $(( $(date +%s) - start )) s"
[ "$status" -eq 0 ] || fail "simulation exited with $status"
grep -q "^scan shift $level: PASS" "$work/sim.log" || exit 1
exit 0
