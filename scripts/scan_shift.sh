#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : scan shift simulation through every bank chain
# ============================================================================
# Usage: scripts/scan_shift.sh [netlist.v or database.odb] [chain report]
#   env SCAN_WORK  work folder, build/scan by default

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
bank_flow=$root/build/flow/umq_bank
netlist=${1:-$bank_flow/results/asap7/umq_bank/eco_round/6_final.v}
report=${2:-$bank_flow/reports/asap7/umq_bank/base/3_scan_chains.rpt}
work=${SCAN_WORK:-$root/build/scan}
log=$work/scan_shift.log
failed=()

fail() {
  echo "SCAN FAIL $*" | tee -a "$log"
  exit 1
}

mkdir -p "$work"
: > "$log"
echo "netlist $netlist" | tee -a "$log"
echo "chain report $report" | tee -a "$log"
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -f $report ]] || fail "no chain report $report"

# ----------------------------------------------------------------------------
# Netlist from a database
# ----------------------------------------------------------------------------
if [[ $netlist == *.odb ]]; then
  written=$work/$(basename "$netlist" .odb).v
  UMQ_ODB=$netlist UMQ_NETLIST=$written \
    openroad -exit -no_splash -threads 2 "$root/tests/scan/scan_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || fail "cannot write a netlist from $netlist, see $work/netlist.log"
  netlist=$written
fi

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys leaves out the clock gate, whose Liberty function is a state table,
# so the project's own model of ICGx1 stands in for it.
libraries=$flow_home/platforms/asap7/lib/NLDM
commands=""
for vt in LVT RVT SLVT; do
  for group in AO OA INVBUF SIMPLE SEQ; do
    files=("$libraries"/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)
    commands+="read_liberty -ignore_miss_func ${files[0]}; "
  done
done
yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "cannot write cell models, see $work/cells.log"

# ----------------------------------------------------------------------------
# Chains in the netlist
# ----------------------------------------------------------------------------
UMQ_NETLIST=$netlist FLOW_HOME=$flow_home \
  openroad -exit -no_splash -threads 2 "$root/tests/scan/scan_trace.tcl" > "$work/trace.log" 2>&1 || true
grep "^TRACE" "$work/trace.log" | tee -a "$log"
grep -q "^TRACE PASS" "$work/trace.log" || failed+=("trace")

# ----------------------------------------------------------------------------
# Cross-check with the stitch report
# ----------------------------------------------------------------------------

# The report gives the chains as stitched. The simulation expects them, so
# that a netlist which departs from them fails there as well.
plusargs=()
mismatch=0
while read -r chain length polarity; do
  traced=$(awk -v k="$chain" '$1 == "TRACE" && $2 == "chain" && $3 == k {print $5, $9}' "$work/trace.log")
  if [[ $traced == "$length $polarity" ]]; then
    echo "chain $chain: $length flops, $polarity, as stitched" | tee -a "$log"
  else
    echo "SCAN FAIL chain $chain: stitched $length flops $polarity, netlist ${traced:-broken}" | tee -a "$log"
    mismatch=1
  fi
  plusargs+=("+length$chain=$length" "+inverted$chain=$([[ $polarity == inverted ]] && echo 1 || echo 0)")
done < <(sed -n 's/^chain \([0-9]*\): .* -> \([0-9]*\) flops -> .* carries scan_in \([a-z]*\)$/\1 \2 \3/p' "$report")
[[ ${#plusargs[@]} -eq 8 ]] || fail "the chain report lists $((${#plusargs[@]} / 2)) chains, not 4"
[[ $mismatch -eq 0 ]] || failed+=("stitch report")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# C++ at -O0 halves the build, which is most of the time. The shift itself
# runs in well under a second.
start=$SECONDS
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module umq_bank_scan_tb \
  -Mdir "$work/obj" -o Vscan -CFLAGS -O0 \
  "$root/tests/scan/umq_bank_scan_tb.sv" "$root/tests/scan/umq_bank_scan_guard.sv" "$netlist" "$work/cells.v" \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" "$root/sim/fakeram7_64x256.sv" "$root/sim/fakeram_256x64.sv" \
  > "$work/build.log" 2>&1 || fail "simulation build failed, see $work/build.log"
echo "simulation built in $((SECONDS - start)) s" | tee -a "$log"

"$work/obj/Vscan" "${plusargs[@]}" > "$work/simulation.log" 2>&1 || true
grep "^SCAN\|^chain" "$work/simulation.log" | tee -a "$log"
grep -q "^SCAN PASS" "$work/simulation.log" || failed+=("simulation")

echo "scan shift took $SECONDS s" | tee -a "$log"
if [[ ${#failed[@]} -gt 0 ]]; then
  fail "in $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
fi
echo "SCAN PASS" | tee -a "$log"
