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
(``make eco-count``) or signed off, so its database was lost with the
build folder. Its figures are the stage's own log; the ECO's cell count
against the 2% limit, its views and its sign-off come from the run that
rebuilds it from the committed files.
