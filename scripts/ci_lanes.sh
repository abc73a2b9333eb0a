#!/usr/bin/env bash
# ============================================================================
# ci_lanes.sh : runs the lanes of make ci side by side
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Step logs and results
logs="${BUILD:-build}/ci"
rm -rf "$logs"
mkdir -p "$logs"

run_step() {
  local step=$1
  local start=$SECONDS
  if make "$step" > "$logs/$step.log" 2>&1; then
    echo "PASS $step $((SECONDS - start)) s" > "$logs/$step.result"
  else
    echo "FAIL $step $((SECONDS - start)) s" > "$logs/$step.result"
  fi
}

run_lane() {
  local stage step
  for stage in $1; do
    for step in ${stage//+/ }; do
      run_step "$step" &
    done
    wait
  done
}

# Lanes of make ci, one a line, side by side; a step that fails is counted
# and the rest run
lanes=$(make -s --no-print-directory print-ci-steps)
start=$SECONDS
while read -r lane; do
  if [ -n "$lane" ]; then
    run_lane "$lane" &
  fi
done <<< "$lanes"
wait

# Each log in the order of the lanes, then the results. A step without a
# result was cut short and counts as failed.
steps=$(echo "$lanes" | tr '+' ' ')
for step in $steps; do
  echo "=== $step"
  cat "$logs/$step.log"
done

echo "=== results, all lanes in $((SECONDS - start)) s"
passed=0
failed=0
for step in $steps; do
  if [ ! -f "$logs/$step.result" ]; then
    echo "FAIL $step, no result" > "$logs/$step.result"
  fi
  cat "$logs/$step.result"
  if grep -q "^PASS " "$logs/$step.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
