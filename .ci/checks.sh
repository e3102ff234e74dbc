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

# Record one step's verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: $name started"
  if "$@" >"$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log"
  fi
}

# Start the partition flow through global placement in the background
echo "ci: partition flow started in the background"
( make ci-flow THREADS=$THREADS >"$LOGS/flow.log" 2>&1; echo $? >"$LOGS/flow.rc" ) &
flow_pid=$!

step model_tests python3 -m pytest -q tests
step part_bench signoff run signoff/sienna_part.toml -j "$THREADS" --only lock,design,bench,mutants --out build/signoff/ci_part
step top_bench signoff run signoff/sienna_top.toml -j "$THREADS" --only lock,design,bench,mutants --out build/signoff/ci_top
step top_early_synth make top-synth THREADS=$THREADS
step top_early signoff run signoff/sienna_top.toml -j "$THREADS" --early build/sienna_top/1_synth.v --out build/signoff/ci_top_early

# Collect the partition flow
wait $flow_pid
flow_rc=$(cat "$LOGS/flow.rc" 2>/dev/null || echo 1)
if [ "$flow_rc" = 0 ]; then
  passed=$((passed + 1))
  echo "ci: part_flow passed"
else
  failed=$((failed + 1))
  failures+=("part_flow")
  echo "ci: part_flow FAILED, last lines of $LOGS/flow.log:"
  tail -n 40 "$LOGS/flow.log"
fi
step part_early signoff run signoff/sienna_part.toml -j "$THREADS" --early build/sienna_part/5_place.odb --out build/signoff/ci_part_early

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
