#!/usr/bin/env bash
# Landing checks
set -u -o pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export NUM_THREADS=${NUM_THREADS:-4}
signoff_cores=${SIGNOFF_CORES:-3}
levels="seg_top seg_bank seg_edit"
logs=build/ci
mkdir -p "$logs"

# Mutants, since the testbench passes, and coverage
function_checks=lock,design,bench,mutants,coverage

passed=0
failed=0
failures=""

# Report one finished step from its exit status
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: PASS $name (${seconds} s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: FAIL $name (${seconds} s, exit $status); log $logs/$name.log"
    tail -n 25 "$logs/$name.log" | sed 's/^/    /'
  fi
}

# Start one step in the background
declare -A started
declare -A pids
launch() {
  local name=$1
  shift
  echo "ci: start $name"
  started[$name]=$SECONDS
  "$@" > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

# Wait for a step started by launch
collect() {
  local name=$1
  wait "${pids[$name]}"
  record "$name" $? $((SECONDS - started[$name]))
}

# Fail a step whose input was not built
missing() {
  echo "ci: $1 was not built"
  return 1
}

# Start an early run of a level once its database is built
early() {
  local level=$1 database=$2
  if [ -f "$database" ]; then
    launch $level-early signoff run signoff/$level.toml --early "$database" -j "$NUM_THREADS" --out build/signoff/$level-early-ci
  else
    launch $level-early missing "$database"
  fi
}

# Check the sources and the testbench of every level
for level in $levels; do
  launch $level-function signoff run signoff/$level.toml --only $function_checks -j "$signoff_cores" --out build/signoff/$level-ci
done

# Synthesize the top meanwhile, since it takes longest
launch seg_top-synth make --no-print-directory -f flow/flow.mk seg_top-synth

# Place the bank through global placement and check its floorplan
launch seg_bank-flow make --no-print-directory -f flow/flow.mk ci-bank
collect seg_bank-flow
early seg_bank build/seg_bank/global_place.odb

# Hold the other levels' constraints to their limits on their netlists
launch seg_edit-synth make --no-print-directory -f flow/flow.mk seg_edit-synth
collect seg_edit-synth
early seg_edit build/seg_edit/synth.v
collect seg_top-synth
early seg_top build/seg_top/synth.v

for name in seg_bank-early seg_edit-early seg_top-early; do
  collect $name
done
for level in $levels; do
  collect $level-function
done

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
  exit 1
fi
