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

# Mutants join these once the testbench passes
function_checks=lock,design,bench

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

# Run one step in the foreground
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: start $name"
  "$@" > "$logs/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# Start the sign-off function checks of every level in the background
declare -A started
declare -A pids
for level in $levels; do
  echo "ci: start $level-function"
  started[$level]=$SECONDS
  signoff run signoff/$level.toml --only $function_checks -j "$signoff_cores" \
    --out build/signoff/$level-ci > "$logs/$level-function.log" 2>&1 &
  pids[$level]=$!
done

# Synthesize the top in the background, since it takes longest
echo "ci: start seg_top-synth"
top_start=$SECONDS
make --no-print-directory -f flow/flow.mk seg_top-synth > "$logs/seg_top-synth.log" 2>&1 &
top_synth=$!

# Place the bank through global placement and check its floorplan
step seg_bank-flow make --no-print-directory -f flow/flow.mk ci-bank
step seg_edit-synth make --no-print-directory -f flow/flow.mk seg_edit-synth
wait $top_synth
record seg_top-synth $? $((SECONDS - top_start))

# Hold each level's constraints to its limits before routing
early_database() {
  case $1 in
    seg_bank) echo build/seg_bank/global_place.odb ;;
    *) echo build/$1/synth.v ;;
  esac
}
for level in $levels; do
  database=$(early_database $level)
  if [ -f "$database" ]; then
    step $level-early signoff run signoff/$level.toml --early "$database" -j "$NUM_THREADS" --out build/signoff/$level-early-ci
  else
    echo "ci: no $database for the early run" > "$logs/$level-early.log"
    record $level-early 1 0
  fi
done

# Collect the function checks
for level in $levels; do
  wait "${pids[$level]}"
  record $level-function $? $((SECONDS - started[$level]))
done

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed:$failures"
  exit 1
fi
