#!/bin/sh
# Sequence-number pipeline model check
set -eu

cd "$(dirname "$0")/.."
out=build/model
mkdir -p "$out"

if ! command -v rumur >/dev/null 2>&1; then
  echo "run_sequence: rumur is not installed (apt-get install -y rumur)" >&2
  exit 1
fi

# Check the pipeline as designed
echo "run_sequence: compiling model/sequence.m"
rumur --threads 4 model/sequence.m -o "$out/sequence.c"
cc -O2 -mcx16 -o "$out/sequence" "$out/sequence.c" -lpthread
echo "run_sequence: checking (time-out 300 s)"
status=0
timeout 300 "$out/sequence" > "$out/sequence.log" 2>&1 || status=$?
grep -A2 "^State Space Explored" "$out/sequence.log" || true
if [ "$status" -ne 0 ] || ! grep -q "No error found" "$out/sequence.log" \
    || grep -q "^[[:space:]]*0 states" "$out/sequence.log"; then
  grep -A3 "error trace for" "$out/sequence.log" || true
  echo "run_sequence: FAIL, see $out/sequence.log (exit $status)" >&2
  exit 1
fi
echo "run_sequence: sequence model passes"

# Break the pipeline once per switch; each break must be found
check_broken() {
  name=$1
  setting=$2
  key=${setting%% *}
  echo "run_sequence: checking with $setting"
  sed "s/^  $key : [a-z0-9]*;/  $setting;/" model/sequence.m > "$out/sequence_$name.m"
  if ! grep -q "^  $setting;" "$out/sequence_$name.m"; then
    echo "run_sequence: FAIL, switch $key not found in model/sequence.m" >&2
    exit 1
  fi
  rumur --threads 4 "$out/sequence_$name.m" -o "$out/sequence_$name.c"
  cc -O2 -mcx16 -o "$out/sequence_$name" "$out/sequence_$name.c" -lpthread
  timeout 300 "$out/sequence_$name" > "$out/sequence_$name.log" 2>&1 || true
  if ! grep -q "error(s) found" "$out/sequence_$name.log"; then
    echo "run_sequence: FAIL, no error found with $setting" >&2
    exit 1
  fi
  grep -A2 "error trace for" "$out/sequence_$name.log" | sed -n 3p
  echo "run_sequence: error found with $setting, as expected"
}
check_broken one_bypass "BYPASS_DEPTH : 1"
check_broken no_mask "WRITE_MASKED : false"

echo "run_sequence: PASS"
