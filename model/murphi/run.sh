#!/usr/bin/env bash
# ============================================================================
# run.sh : checks every Murphi model with rumur
# ============================================================================
set -uo pipefail

models=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$models/../.." && pwd)
out=$root/build/model
threads=${THREADS:-4}
limit=300

mkdir -p "$out"
failed=0

for model in "$models"/*.m; do
  name=$(basename "$model" .m)

  # generate and compile the verifier
  if ! rumur --threads "$threads" --pack-state off --deadlock-detection stuttering \
         --output "$out/$name.c" "$model"; then
    echo "$name: FAIL (rumur)"
    failed=1
    continue
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "$name: FAIL (cc)"
    failed=1
    continue
  fi

  # check
  start=$(date +%s)
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$out/$name.log" | tail -n 1)

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL (timeout after ${limit} s)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL ($states, ${seconds} s, see $out/$name.log)"
    failed=1
  else
    echo "$name: PASS ($states, ${seconds} s)"
  fi
done

exit "$failed"
