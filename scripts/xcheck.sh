#!/bin/bash
# ============================================================================
# xcheck.sh : four-state reset check of the control outputs in Icarus
# ============================================================================
# Usage: scripts/xcheck.sh [OUT], from the top of a checkout; OUT defaults to build/xcheck

set -euo pipefail

out=${1:-build/xcheck}
mkdir -p "$out"

# Build
# The testbench comes first, so its timescale holds for every file after it.
# Icarus skips the concurrent assertions, which the Verilator bench runs.
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/umq.json'))['files']))")
if ! iverilog -g2012 -gno-assertions -o "$out/xcheck.vvp" -s umq_xcheck_tb \
    tests/xcheck/umq_xcheck_tb.sv $files \
    sim/fakeram7_64x256.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_R.sv > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | tail -n 20
  echo "XCHECK FAIL build, see $out/build.log"
  exit 1
fi

# Run
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
tail -n 3 "$out/xcheck.log"
[ "$(tail -n 1 "$out/xcheck.log")" = "XCHECK PASS" ]
