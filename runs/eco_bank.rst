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

===========================================
Run 29: proven cones and a second round
===========================================

The generator now proves what simulation proposes. Both netlists are
built into one and-inverter graph over the shared sources (ports, paired
register outputs and SRAM outputs), and ``yosys-abc`` (``&fraig``, then
``&satoko``) must prove every reused base net, every patch point and
every endpoint of the edit; a counterexample, a time-out or an undecided
output counts as not proven. ``make eco-cones-check`` proves every
endpoint as well. On run 28's edit it fails at exactly the two registers
that sign-off named (``u_scan/searching`` and ``u_scan/walk_active``, D
pins), and ``make eco-cones-check-fault`` fails on an edit with one copied
XOR2 made an XNOR2. The 58 reused nets of run 28 were all equal. What
simulation got wrong was when to stop adding patch points: the base
reduces "no lane matches" through other gates than the ECO does, and the
case of a key that matches with a class that doesn't never came up in
simulation. Two more patch points at the gates that drive those two D
pins close it.

=====================================  ==============  ==============
Figure                                 Run 28          Run 29
=====================================  ==============  ==============
Patch points                           58              60
Cells added by the cones               139             142
Edit against the ECO netlist, proof    2 registers     all 5,071
                                       differ          endpoints proven
=====================================  ==============  ==============

``make eco-bank`` now runs two rounds. The first (variant ``eco_route``)
places and routes the cones on the base's parasitics, as before: 15 cells
added, 165 resized, 123 nets without a guide routed by the full global
route, 0 violations. The second reads the first's own extraction, which
showed setup at -199.8 ps, and repaired it to +1.56 ps by its own timing
with 541 flavour swaps and 206 pin swaps (no buffer was taken); its
detailed route ended with 0 violations in 2,433 s. The finish report
after that route reads setup -101.6 ps and hold +5.16 ps.

``make eco-count`` fails: 1,055 of 30,301 cells (3.48%; 387 added, 668
resized, 0 moved) against the limit of 2%.

The ECO cannot close timing this way. The base path from the row keys
through the lane compare to the descriptor SRAM address had about 10 ps
to spare, and the copied cones put five gates (OR2, INV, OR5, NOR3 with
56 loads, OR3) behind the base's compare, where the RTL adds the class
term as one more input of each lane's AND. Swapping flavours on the rest
of the path cost 668 resized cells and still left 100 ps. The next
attempt must place the class term at the lane match itself: a patch
point on each lane's compare result, ANDed with that lane's class
compare, which the generator can only choose where the base keeps such a
net.

``signoff run signoff/umq_bank_eco.toml --record`` on run 29 ended SIGNOFF
FAIL with 26 checks passed. Equivalence to the ECO netlist and to the
RTL, and the gate-level bench (22 items, the class run among them), now
pass. What fails:

=============  ================================================================
Check          Finding
=============  ================================================================
slack          setup -101.6 ps to the descriptor SRAM address, 58 endpoints;
               hold -0.013 ps at the input port ``ins_desc[39]``
frozen         47 base cells moved, base hold buffers that legalisation
               shifted to make room in the second round
goals          3.59% of the cells changed, against 2%
=============  ================================================================
