.. ==========================================================================
.. eco_bank.rst : the traffic-class ECO in the bank's layout
.. ==========================================================================

=====================================
Run: traffic-class ECO on the bank
=====================================

The traffic-class ECO (``eco/``) is applied to the closed bank of run 21 by
``make eco-bank``: the patched RTL is synthesized (``make eco-synth``), the
changed registers' fan-in cones are copied into the routed database
(``make eco-cones``, ``eco/eco_cones.py`` and ``eco/eco_cones.tcl``), and
the ECO round stage (``flow/scripts/eco_round.tcl``), the same stage that
closes the base bank, places, repairs and routes what changed. Macros,
pins, clock tree and power grid are not edited; the four class flops go on
existing clock leaves and join the scan chain after
``u_report/report_key[6]``.

The cones edit adds 139 cells and patches 58 nets of the base netlist.

Attempts
========

=======  ==============================================  ====================================
Attempt  Round                                           Result
=======  ==============================================  ====================================
1        incremental global route, then detailed route   the cones' 122 new nets stayed
                                                         unrouted: the incremental global
                                                         route gave them no route guide, and
                                                         the detailed router skips a net
                                                         without one
2        the new nets disconnected and joined again      still no guide for them; the step
         inside the incremental global route             was removed
3        after ``global_route -end_incremental``, nets   completed: 14 cells added, 0
         without a guide are counted; if any, the whole  removed, 145 resized, 0 moved in
         design is routed globally again while the old   the round; setup +10.13 ps, hold
         wires are set aside, and the kept wires are     +4.60 ps after repair; detailed
         given back                                      route 0 violations in 2,601 s
=======  ==============================================  ====================================

The full global route costs little: the old wires are given back after it,
so only the nets without wires (the cones' and the resized cells') are
routed in detail.

Attempt 3 ran on a machine that was replaced before its result was counted
or signed off. Run 28 repeated it on the closed bank of run 26 from the
committed files (``make eco-bank``, 4 threads): 15 cells added, 145
resized, 0 moved in the round, 122 nets without a guide routed by the full
global route, detailed route 0 violations in 1,583 s, setup +10.13 ps and
hold +6.16 ps by the round's own timing. ``make eco-count`` passed: 294 of
30,301 cells (0.97%; 154 added, 140 resized), against the limit of 2%.

Sign-off
========

``signoff run signoff/umq_bank_eco.toml --record`` on run 28 ended SIGNOFF
FAIL, with 23 checks passed.

=============  ================================================================
Check          Finding
=============  ================================================================
equiv, rtl     the next states of ``u_scan.searching`` and ``u_scan.walk_active``
               differ from the ECO netlist and from the RTL
gatesim        the workload, order, resets and flagged-burst runs hang with
               answers outstanding, the same fault seen in simulation
power, ir      not run, since the workload fails on the final netlist
slack          setup -222 ps from ``u_keystore/g_lane_source[4].use_staging``
               through the copied cones to the descriptor SRAM address; hold
               -0.08 ps at the input port ``ins_desc[39]``
=============  ================================================================

The functional miss comes from the cones' matching. The generator reuses
a base net wherever its simulated values equal those of an ECO net, and
its own check compares by simulation too. The counterexamples of the
equivalence check set four or six inputs (``searching``,
``compare_valid``, one compare mask bit and one class bit) with all others
at zero, a case that the biased random vectors never reach, so a base net
that differs there was reused. A trial with sparse vector families still
passed the simulation check on the bad edit.

The setup miss comes from the round's parasitics. The round reads the
base's extraction, in which the cones' new nets have no wires, and one of
them (``eco_cell_86``, a NOR3 with 56 loads) reads 0.24 ns of slew at
sign-off. The round's +10.13 ps did not see it.
