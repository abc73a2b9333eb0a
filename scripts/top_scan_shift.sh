#!/usr/bin/env bash
# ============================================================================
# top_scan_shift.sh : scan shift simulation through every top chain
# ============================================================================
# Usage: scripts/top_scan_shift.sh [top netlist.v or .odb] [top chain report]
#                                  [bank netlist.v or .odb] [bank chain report]
#   env SCAN_WORK  work folder, build/scan_top by default

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
top_flow=$root/build/flow/umq
bank_flow=$root/build/flow/umq_bank
top_netlist=${1:-$top_flow/results/asap7/umq/base/6_final.v}
top_report=${2:-$top_flow/reports/asap7/umq/base/3_scan_chains_top.rpt}
bank_netlist=${3:-$bank_flow/results/asap7/umq_bank/eco_round/6_final.v}
bank_report=${4:-$bank_flow/reports/asap7/umq_bank/base/3_scan_chains.rpt}
work=${SCAN_WORK:-$root/build/scan_top}
log=$work/scan_shift.log
failed=()

fail() {
  echo "SCAN FAIL $*" | tee -a "$log"
  exit 1
}

mkdir -p "$work"
: > "$log"
echo "top netlist $top_netlist" | tee -a "$log"
echo "top chain report $top_report" | tee -a "$log"
echo "bank netlist $bank_netlist" | tee -a "$log"
echo "bank chain report $bank_report" | tee -a "$log"
for file in "$top_netlist" "$top_report" "$bank_netlist" "$bank_report"; do
  [[ -f $file ]] || fail "no file $file"
done

# ----------------------------------------------------------------------------
# Netlists from databases
# ----------------------------------------------------------------------------
write_netlist() {
  UMQ_ODB=$1 UMQ_NETLIST=$work/$2.v \
    openroad -exit -no_splash -threads 2 "$root/tests/scan/scan_netlist.tcl" > "$work/netlist_$2.log" 2>&1 \
    || fail "cannot write a netlist from $1, see $work/netlist_$2.log"
}
if [[ $top_netlist == *.odb ]]; then
  write_netlist "$top_netlist" umq
  top_netlist=$work/umq.v
fi
if [[ $bank_netlist == *.odb ]]; then
  write_netlist "$bank_netlist" umq_bank
  bank_netlist=$work/umq_bank.v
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

# The top's clock tree may size or swap the clock gates it clones. Every
# other size and threshold has the same function as ICGx1_ASAP7_75t_R.
: > "$work/clock_gates.v"
for gate in $(grep -ohE '\bICGx[0-9a-z]+_ASAP7_75t_[A-Z]+\b' "$top_netlist" "$bank_netlist" | sort -u); do
  [[ $gate == ICGx1_ASAP7_75t_R ]] && continue
  echo "clock gate $gate modelled as ICGx1_ASAP7_75t_R" | tee -a "$log"
  cat >> "$work/clock_gates.v" <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
EOF
done

# ----------------------------------------------------------------------------
# Chains in the netlists
# ----------------------------------------------------------------------------
start=$SECONDS
UMQ_TOP_NETLIST=$top_netlist UMQ_BANK_NETLIST=$bank_netlist \
  UMQ_TOP_REPORT=$top_report UMQ_BANK_REPORT=$bank_report FLOW_HOME=$flow_home \
  openroad -exit -no_splash -threads 2 "$root/tests/scan/top_scan_trace.tcl" > "$work/trace.log" 2>&1 || true
grep "^TRACE" "$work/trace.log" | tee -a "$log"
grep -q "^TRACE PASS" "$work/trace.log" || failed+=("trace")
echo "chains traced in $((SECONDS - start)) s" | tee -a "$log"

# ----------------------------------------------------------------------------
# Cross-check with the stitch reports
# ----------------------------------------------------------------------------

# A top chain holds bank chain k of every bank it passes, then the top's
# own flops. Its length and polarity follow from both reports, and the
# simulation expects those, so that a netlist which departs from the
# stitching fails there as well.
declare -A bank_length bank_inverted
while read -r chain length polarity; do
  bank_length[$chain]=$length
  bank_inverted[$chain]=$([[ $polarity == inverted ]] && echo 1 || echo 0)
done < <(sed -n 's/^chain \([0-9]*\): .* -> \([0-9]*\) flops -> .* carries scan_in \([a-z]*\)$/\1 \2 \3/p' "$bank_report")
[[ ${#bank_length[@]} -eq 4 ]] || fail "the bank chain report lists ${#bank_length[@]} chains, not 4"

plusargs=()
mismatch=0
while read -r chain first last top_length polarity; do
  banks=0
  if [[ $first != - ]]; then
    [[ -n ${bank_length[$chain]:-} ]] || fail "chain $chain has no bank chain $chain"
    banks=$((${last#u_bank} - ${first#u_bank} + 1))
  fi
  length=$((banks * ${bank_length[$chain]:-0} + top_length))
  [[ $((top_length % 2)) -eq $([[ $polarity == inverting ]] && echo 1 || echo 0) ]] \
    || fail "chain $chain: the top chain report gives $top_length top flops as $polarity"
  inverted=$(((banks * ${bank_inverted[$chain]:-0} + top_length) % 2))
  expected="$length $([[ $inverted -eq 1 ]] && echo inverted || echo true)"
  parts="$top_length top flops"
  [[ $banks -eq 0 ]] || parts="$banks x ${bank_length[$chain]} bank and $parts"

  traced=$(awk -v k="$chain" '$1 == "TRACE" && $2 == "chain" && $3 == k {print $5, $9}' "$work/trace.log")
  if [[ $traced == "$expected" ]]; then
    echo "chain $chain: $length flops ($parts), ${expected#* }, as stitched" | tee -a "$log"
  else
    echo "SCAN FAIL chain $chain: stitched $expected ($parts), netlist ${traced:-broken}" | tee -a "$log"
    mismatch=1
  fi
  plusargs+=("+length$chain=$length" "+inverted$chain=$inverted")
done < <(sed -n -e 's/^chain \([0-9]*\): scan_in\[[0-9]*\] -> \(u_bank[0-9]*\) scan_in\[[0-9]*\] \.\.\. \(u_bank[0-9]*\) scan_out\[[0-9]*\] -> \([0-9]*\) top flops (\([a-z]*\)) -> scan_out\[[0-9]*\]$/\1 \2 \3 \4 \5/p' \
                  -e 's/^chain \([0-9]*\): scan_in\[[0-9]*\] -> \([0-9]*\) top flops (\([a-z]*\)) -> scan_out\[[0-9]*\]$/\1 - - \2 \3/p' "$top_report")
[[ ${#plusargs[@]} -eq 10 ]] || fail "the top chain report lists $((${#plusargs[@]} / 2)) chains, not 5"
[[ $mismatch -eq 0 ]] || failed+=("stitch reports")

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# C++ at -O0 halves the build, which is most of the time
start=$SECONDS
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module umq_scan_tb \
  -Mdir "$work/obj" -o Vscan -CFLAGS -O0 \
  "$root/tests/scan/umq_scan_tb.sv" "$root/tests/scan/umq_scan_guard.sv" \
  "$top_netlist" "$bank_netlist" "$work/cells.v" "$work/clock_gates.v" \
  "$root/sim/ICGx1_ASAP7_75t_R.sv" "$root/sim/fakeram7_64x256.sv" "$root/sim/fakeram_256x64.sv" \
  > "$work/build.log" 2>&1 || fail "simulation build failed, see $work/build.log"
echo "simulation built in $((SECONDS - start)) s" | tee -a "$log"

start=$SECONDS
"$work/obj/Vscan" "${plusargs[@]}" > "$work/simulation.log" 2>&1 || true
grep "^SCAN\|^chain" "$work/simulation.log" | tee -a "$log"
grep -q "^SCAN PASS" "$work/simulation.log" || failed+=("simulation")
echo "simulation ran in $((SECONDS - start)) s" | tee -a "$log"

echo "scan shift took $SECONDS s" | tee -a "$log"
if [[ ${#failed[@]} -gt 0 ]]; then
  fail "in $(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
fi
echo "SCAN PASS" | tee -a "$log"
