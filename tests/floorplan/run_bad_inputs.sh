#!/usr/bin/env bash
# The floorplan check must fail on spoiled copies of the bank's and the top's placed databases
set -u -o pipefail
cd "$(dirname "$0")/../.."

out=build/tests/floorplan
mkdir -p "$out"
export LEVEL=seg_bank BUILD=build/seg_bank PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export MACROS="fakeram_256x128 fakeram_256x64" PARTITIONS="" SDC=constraints/seg_bank_func.sdc
if [ ! -f build/seg_bank/global_place.odb ]; then
  echo "run_bad_inputs: build/seg_bank/global_place.odb is missing; run make -f flow/flow.mk seg_bank-global_place"
  exit 1
fi

# Check the good database first, then each spoiled copy
failed=0
STAGE=global_place openroad -no_init -no_splash -exit flow/scripts/check_floorplan.tcl > "$out/good.log" 2>&1
if [ $? -ne 0 ]; then
  echo "run_bad_inputs: FAIL the check rejects the good database, see $out/good.log"
  failed=1
else
  echo "run_bad_inputs: the good database passes"
fi
for spoil in macro_out macro_orient; do
  IN=build/seg_bank/global_place.odb OUT="$out/$spoil.odb" SPOIL=$spoil \
    openroad -no_init -no_splash -exit tests/floorplan/spoil.tcl > "$out/$spoil.spoil.log" 2>&1
  CHECK_DB="$out/$spoil.odb" STAGE=global_place openroad -no_init -no_splash -exit \
    flow/scripts/check_floorplan.tcl > "$out/$spoil.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "run_bad_inputs: $spoil caught: $(grep -m 1 'check: FAIL' "$out/$spoil.log")"
  else
    echo "run_bad_inputs: FAIL $spoil was not caught, see $out/$spoil.log"
    failed=1
  fi
done

# The top's east column: u_edit off the core's edge, the channel's blockage gone
export LEVEL=seg_top BUILD=build/seg_top MACROS=fakeram7_256x32 PARTITIONS="seg_bank seg_edit" SDC=constraints/seg_top_func.sdc
if [ ! -f build/seg_top/place.odb ]; then
  echo "run_bad_inputs: FAIL build/seg_top/place.odb is missing; run make -f flow/flow.mk seg_top-place"
  exit 1
fi
for spoil in edit_west column_channel; do
  IN=build/seg_top/place.odb OUT="$out/$spoil.odb" SPOIL=$spoil \
    openroad -no_init -no_splash -exit tests/floorplan/spoil.tcl > "$out/$spoil.spoil.log" 2>&1
  CHECK_DB="$out/$spoil.odb" STAGE=place openroad -no_init -no_splash -exit \
    flow/scripts/check_floorplan.tcl > "$out/$spoil.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "run_bad_inputs: $spoil caught: $(grep -m 1 'check: FAIL' "$out/$spoil.log")"
  else
    echo "run_bad_inputs: FAIL $spoil was not caught, see $out/$spoil.log"
    failed=1
  fi
done
exit $failed
