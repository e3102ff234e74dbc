#!/usr/bin/env bash
# Checks run on every landing
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-4}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()
pids=()
names=()

# Start one step in the background with its own log
start() {
  local name=$1
  shift
  echo "ci: $name started"
  ( start=$SECONDS; "$@" >"$LOGS/$name.log" 2>&1; code=$?; echo "$code $((SECONDS - start))" >"$LOGS/$name.rc" ) &
  pids+=($!)
  names+=("$name")
}

# Wait for every started step and record its verdict
collect() {
  local index
  for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    local name=${names[$index]}
    local code=1
    local seconds=0
    if [ -f "$LOGS/$name.rc" ]; then
      read -r code seconds <"$LOGS/$name.rc"
    fi
    if [ "$code" = 0 ]; then
      passed=$((passed + 1))
      echo "ci: $name passed in $seconds s"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "ci: $name FAILED in $seconds s, last lines of $LOGS/$name.log:"
      tail -n 30 "$LOGS/$name.log"
    fi
  done
  pids=()
  names=()
}

# Model tests, the partition flow, and the bench with mutants at both levels
start model_tests python3 -m pytest -q tests
start part_flow make ci-flow THREADS="$THREADS"
start part_bench signoff run signoff/sienna_part.toml -j "$THREADS" --only lock,design,bench,mutants --out build/signoff/ci_part
start top_bench signoff run signoff/sienna_top.toml -j "$THREADS" --only lock,design,bench,mutants --out build/signoff/ci_top
collect

# Coverage at both levels beside the top's synthesis, off the mutants' critical path
start top_synth make top-synth THREADS="$THREADS"
start part_coverage signoff run signoff/sienna_part.toml -j "$THREADS" --only coverage --out build/signoff/ci_part_coverage
start top_coverage signoff run signoff/sienna_top.toml -j "$THREADS" --only coverage --out build/signoff/ci_top_coverage
collect

# Constraints of both levels before routing
start part_early signoff run signoff/sienna_part.toml -j "$THREADS" --early build/sienna_part/5_place.odb --out build/signoff/ci_part_early
start top_early signoff run signoff/sienna_top.toml -j "$THREADS" --early build/sienna_top/1_synth.v --out build/signoff/ci_top_early
collect

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
