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

=================================================
Run 32: the class term at each lane's compare
=================================================

Run 29 failed on timing because the generic patch point search chose its
points by simulated value, not by place. In the base netlist the lane
compare of each lane ends in one or two nets that carry ``lane_match`` (or
its inverse), and the match pick, the "any match" terms and the candidate
key mux read them. The search instead copied the ECO's own reduction behind
those nets, five gates deep, on a path with about 10 ps to spare.

``eco/eco_cones.py`` now puts the class term into each lane's compare before
any other search. The lanes are found by the RTL's net names (``row_keys``,
``scan_key``, ``scan_mask``, ``compare_mask``). Every base net whose key
support lies inside one lane is proven against the RTL's ``lane_match`` and
key compare of that lane, in both polarities, and as a term that holds for
every match (hit) or rules a match out (miss). Roots are the nets equal to
``lane_match`` with no other such net in their fanin. Where every gate that
reads the lane's compare reads a root, the roots are the patch points. Where
some gate reads the compare below the roots, one proven hit or miss term
that every reader reaches is taken instead. Each point gets one gate: OA21
for a hit term (any class, or all four class bits equal, and the old net)
and AO21 for a miss term. The class compare is four XOR2 or XNOR2 on the
base's ``row_keys`` bits and the new class flops, and an AND4 or OR4 per
lane, with one AND4 for class zero that all lanes share. The old driver
keeps its gate and drives only the new one, which takes the net and all of
its loads. The generic search stays as the fallback and found nothing left
to patch, and the whole edit is proven as before.

The following lane points were chosen.

=====  ===================  ======  ============================  ==========
Lane   Driver of the net    Cell    Term                          Gate added
=====  ===================  ======  ============================  ==========
0      ``u_scan/_3312_``    OR4     inverse of ``lane_match``     AO21
0      ``u_scan/_3944_``    NOR2    ``lane_match``                OA21
1      ``u_scan/_3211_``    NAND2   inverse of ``lane_match``     AO21
1      ``u_scan/_3733_``    AND2    ``lane_match``                OA21
2      ``u_scan/_3415_``    NAND2   inverse of ``lane_match``     AO21
2      ``u_scan/_3735_``    AND2    ``lane_match``                OA21
3      ``u_scan/_3518_``    OR5     inverse of ``lane_match``     AO21
4      ``u_scan/_3622_``    NAND3   inverse of ``lane_match``     AO21
5      ``u_scan/_3726_``    OR5     miss term (28 key bits)       AO21
6      ``u_scan/_3839_``    AND4    ``lane_match``                OA21
7      ``u_scan/_3940_``    AND4    ``lane_match``                OA21
=====  ===================  ======  ============================  ==========

Synthesis duplicated the last gate of lanes 0 to 2, so those lanes have two
roots each. In lane 5 an OA21 reads the two halves of the compare beside
the root NOR2, so the half with the smaller key support takes the class
term and both readers see it.

::

  patch points 11: 6 AO21 at a lane miss term, 5 OA21 at a lane hit term
  gates added 56: AND4 3 AO21 6 INV 4 OA21 5 OR4 6 XNOR2 24 XOR2 8
  edited netlist against the ECO by proof: 32 cuts, 11 patch points, 5067 endpoints and 4 new register inputs, all proven
  ECO cones: 64 cells added, 11 base nets patched, 0 endpoints rewired
  ECO CONES CHECK PASS 5071 endpoints over 2 x 65536 vectors and proven equal

``make eco-cones-check-fault`` still fails the check on the edit with one
copied XOR2 made an XNOR2 (166 endpoint differences over both seeds), as it
must.

``make eco-bank ECO_THREADS=4`` then ran both rounds. The first round
placed 6 hold buffers and made one flavour swap, and routed 124 nets with 0
violations in 1,668 s. Its finish report read setup -40.5 ps on a path from
the class bits of lane 0's staging slot, which pass two hold buffers of
about 110 ps each ahead of the key store's lane mux, through the XNOR2,
OR4 and AO21 of the class term. The second round, on the first round's own
extraction, repaired that with 11 flavour swaps and 3 pin swaps, added no
cell, and routed 33 nets with 0 violations in 1,755 s. Its worst path runs
from ``u_keystore/g_lane_source[0].use_staging`` through the lane 0 compare
and one added gate (``eco_cell_13``, AO21) to the descriptor SRAM address::

  round 2 repair   final |  0 |  11 |  0 |  0 |  3 | +0.0% |  10.605 | ... | 0 |
  finish           worst slack max 5.72
  finish           hold 5.16 slack (MET), setup violation count 0, hold violation count 0
  ECO COUNT PASS 81 of 30301 cells (0.27%, limit 2%): 70 added, 0 removed, 11 resized, 0 moved

The first attempt of the first round stopped after its fill with
``invalid command name "------------------"`` at line 275 of
``eco_round.tcl``, because the script was edited in the working tree while
the round ran and OpenROAD reads its script as it goes. The round was run
again with no change.

The following table compares the runs.

=====================================  ==============  ==============
Figure                                 Run 29          Run 32
=====================================  ==============  ==============
Patch points                           60              11
Cells added by the cones               142             64
Gates added on the lane compare path   5               1
Edit proof against the ECO netlist     all 5,071       all 5,071
                                       endpoints       endpoints
                                       proven          proven
Round 1 setup, before and after        -68.70 ps,      -8.94 ps,
repair                                 +11.37 ps       +10.13 ps
Round 1 finish report, setup           -199.79 ps      -40.53 ps
Round 1 finish report, hold            +5.14 ps        +5.14 ps
Round 2 repair                         541 flavour,    11 flavour,
                                       206 pin swaps   3 pin swaps
Round 2 finish report, setup           -101.58 ps      +5.72 ps
Round 2 finish report, hold            +5.16 ps        +5.16 ps
``make eco-count``                     1,055 cells     81 cells
                                       (3.48%)         (0.27%)
Sign-off setup, slow corner            -101.6 ps       +5.72 ps
Sign-off hold, fast corner             -0.013 ps       +0.15 ps
Sign-off changed cells                 3.59%           0.27%
=====================================  ==============  ==============

``signoff run signoff/umq_bank_eco.toml -j 4 --record`` on run 32 ended
SIGNOFF FAIL with 26 checks passed. Every item of slack, frozen and goals
passed (no base cell moved, 0.27% of the cells changed, setup +5.72 ps at
the descriptor SRAM address, hold +0.15 ps at the input port
``ins_desc[39]`` at the fast corner). The three checks fail only because
their rows in ``signoff/pending`` (``umq_bank_eco:slack``, ``:frozen`` and
``:goals``, from run 29) have nothing left under them, which sign-off
reports as "remove the row". With the rows removed, the run again
(``-j 3``, 32 minutes) ended::

    SIGNOFF PASS umq_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make eco-views`` then wrote the ECO bank's views, and their read-back
check passed (495 signal pins in the abstract and in each Liberty view).
