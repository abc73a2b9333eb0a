.. ==========================================================================
.. bank_signoff.rst : first whole sign-off run of the bank partition
.. ==========================================================================

==============================
Run: bank sign-off, first pass
==============================

``signoff run signoff/umq_bank.toml`` ran in full on the routed bank of
run 7 (layout from commit 633dcc2, sign-off configuration at e67ea65) in
about 20 minutes, in modes func and shift at the SS, TT and FF corners.
Its verdict:

    SIGNOFF FAIL umq_bank (not signed off): 23 passed; failed: mutants, ir, slack, electrical, record

Passed: lock, design, bench, coverage, gatesim, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, power, drc, lvs,
corners, parasitics, clocks, electrical's capacitance and fanout, sdc,
constrained and exceptions. The DRC deck ran on 36 of the die's 143
windows, and 11,764 markers in 13 rules that stock blocks break too were
not judged. The rtl check rests 21 of 13,467 compare points, all in the
rebuild's hashed indices, on 20,000 random cycles. The SRAMs are black
boxes in LVS and typical-only in timing, so those figures are estimates.

The misses, each now a row of the pending list:

=====================  ===================================================================
Check                  Figure
=====================  ===================================================================
slack, setup SS        -20.6 ps, 81 of 9,124 endpoints (use_staging to the write buffer)
slack, hold FF         -4.1 ps, 10 endpoints (input registers to descriptor SRAM data)
electrical, slew       15 to 44 pins over 0.32 ns by at most 17 ps, all in u_keystore
ir, VSS                1.088% (7.61 mV) against the bank's 1.0%
mutants                63.3% of 30 and 80% of 20 at the bank's own draw
record                 no row in runs/signoff.csv yet
=====================  ===================================================================

Other figures of the run: 32.4 mW at the workload (23.3 mW of it the
SRAMs at 3 mW each and their Liberty), 29,200 synthesized cells, 34,197
placed cells of 4,441 um2, 72.1% utilization with the SRAMs, 25.9 ps of
clock skew, 265 ps of clock latency and 46 ps of clock slew at the
registers, 12.5 ps of port skew, and 203,740 um of wire.

The timing and slew misses call for a scripted repair round on the routed
database (sizing and hold buffers near the descriptor SRAMs), and the VSS
drop for denser M5 straps over the compare column. The mutants that survive
at the bank's own draw need better tests, as they did at the top.
