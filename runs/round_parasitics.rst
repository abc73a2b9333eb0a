.. ==========================================================================
.. round_parasitics.rst : closing round timed on global route parasitics
.. ==========================================================================

=========================================
Closing round on the routes' parasitics
=========================================

Cause
=====

The closing round (``flow/scripts/eco_round.tcl``, run by ``make
bank-close``, ``make top-eco-round`` and ``make top-eco-close``) read the
input's extraction and then edited, repaired and legalised without timing
any new net on a wire. Its session had no parasitics for the nets that an
edit or a repair made, so they were timed with wire load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Each round's result was therefore judged only by the next round's
extraction.

Fix
===

The round now loads every net's global route from the input's guides
before its incremental route starts, and its repairs are timed on routes.

1. The edits' cells are legalised and their nets routed globally before
   any repair.
2. Every net is estimated from its global route. Where ``ECO_SPEF`` is
   given, each corner then reads one SPEF that holds the input's extraction
   for the nets whose pins and cells stand as routed, and the global route
   estimates, turned into the extraction's units, for the new and changed
   nets. Without ``ECO_SPEF`` every net keeps its global route estimate.
3. The repairs run with the global route as the parasitics source, so the
   resizer routes and estimates each net it changes as it goes.
4. After the final legalisation and incremental route the parasitics are
   built again in the same way, and the round prints its end figures in a
   fixed form (below).

The two sources must be merged into one file, because ``read_spef``
replaces every parasitic of its corner. The first trial read the estimates
of the changed nets over the extraction, which left all other nets of the
bank bare. Its end figures read setup +146.97 ps and hold -18.04 ps, where
its repair had ended at +10.05 ps and +6.15 ps. That run was stopped before
its route, and the merge replaced the overlay. No new setting was needed.
The edits, margins, legalisation and detailed route are unchanged.

Test on the bank
================

The bank's routed database of ``make bank-final`` (setup +10.05 ps, hold
+3.42 ps in its final report) was copied to a separate build folder and
closed there with ``make bank-close BANK_THREADS=3``, once with the new
script and once with the script of commit 0ddd2de. The new round ran to
GDS in 71 minutes, 63 of them in the detailed route, whose passes left
158, 124, 124, 10, 4, 3, 3 and 0 violations. Its log ends with::

    ECO round end slow  setup WNS   +10.05 ps TNS      0.00 ps  hold WNS    +7.20 ps TNS      0.00 ps
    ECO round end fast  setup WNS  +299.57 ps TNS      0.00 ps  hold WNS    +6.15 ps TNS      0.00 ps
    ECO round end all   setup WNS   +10.05 ps TNS      0.00 ps  hold WNS    +6.15 ps TNS      0.00 ps
    ECO round end parasitics: 14 changed nets from global routes, 0 without one, the rest extracted

The round with the old script was stopped before its detailed route, so
it has no output database and no sign-off figures. Both rounds inserted 7
hold buffers and changed nothing else, so the new parasitics did not change
how many cells the bank's round adds or moves. Their places were not
compared.

The following table gives each round's own figures and sign-off's timing
(``signoff run signoff/umq_bank.toml --only slack -j 3``) on the new
round's output.

================================  ================  ================
Figure                            Old script        New script
================================  ================  ================
Before the round, setup / hold    +10.05 / +4.49    +10.05 / +4.49
Setup repair                      no violation      no violation
Hold repair                       7 buffers         7 buffers
Cells added, resized, moved       7, 0, 0           7, 0, 0
Nets to route                     15                15
Round's last setup / hold         +10.05 / +6.15    +10.05 / +6.15
Sign-off setup, func SS           not run           +9.96
Sign-off hold, func FF            not run           +0.29
================================  ================  ================

All figures are in ps. The old script's last figures are its "After
repair" lines, and the new script's are its "ECO round end all" line.
Sign-off's slack check passed 36 of 36 items.

Setup differs from sign-off by 0.09 ps. Hold differs by 5.86 ps, and
constraints cause almost all of that gap, not parasitics. Sign-off's worst
hold path is the input port ``ins_desc[39]`` to ``insert_desc[39]`` D at
FF, which it judges against the port budget's reference register at the
mean clock arrival of this layout. The round reads the input's written
SDC, whose input delays keep the reference pin that the flow chose
(``u_filter_cs/count[100]``). A separate OpenROAD session on the round's
output, with sign-off's SPEF at both corners, gave the following figures
in ps.

================================  ===========  ===========  ==========================
Constraints                       Setup SS     Hold FF      Worst hold endpoint
================================  ===========  ===========  ==========================
Written SDC (as the round)        +9.96        +5.92        ``scan_key[27]`` SI
Flow SDC read after the SPEF      +9.96        -0.11        ``insert_desc[39]`` D
================================  ===========  ===========  ==========================

With the written SDC, sign-off's parasitics put hold 0.23 ps under the
round's +6.15 ps, so the parasitics gap is 0.23 ps. With the flow SDC read
again after the parasitics (what ``ECO_MODE_SDC`` does at the top), the
input port paths come within 0.4 ps of sign-off's, and the round would
then repair them. The bank's round passes no ``ECO_MODE_SDC``, so its hold
gap to sign-off stays at about 6 ps until it does.

Not checked
===========

* The old script's route and its sign-off were not run, for lack of time
  on three threads. Run 26, the same round with the same script on a
  database of the same figures, read +9.96 ps and +0.29 ps at sign-off.
* The top's two rounds have not run with the new script. Each parasitics
  step on the bank took about a minute (estimate 9 s, each corner's read
  13 s, and the merge), and the top's SPEF is larger.
* Whether ``repair_design`` now sees the extracted slew on wires like the
  top's ``net10863`` was not tested, since the bank's round does not run
  it.

Run 47: the bank's round on the flow SDC
========================================

The bank's round now reads the flow SDC again once the parasitics are
in (``BANK_ECO_MODE_SDC``, as the top's rounds do), so that the input
budgets count from this layout's mean clock arrival. Run 47 ran ``make
bank-close BANK_THREADS=5`` from a clone of e13d7d3 with that change, on
a copy of run 46's routed bank, and sign-off's slack check on its output
(``signoff run signoff/umq_bank.toml --only slack -j 6``, 36 of 36 items
passed). On its input the round read hold +0.02 ps in place of +4.49 ps,
and hold repair inserted 26 buffers in place of 7. Its detailed route
ended with 0 violations. In ps:

==========================  =============  =============
Figure                      Round's end    Sign-off
==========================  =============  =============
Setup, func SS              +10.05         +9.79
Hold, func FF               +6.15          +5.92
==========================  =============  =============

Both gaps are under 0.3 ps, and sign-off's hold rises from +0.29 ps (runs
26 and 45) to +5.92 ps. The other sign-off checks were not run on run 47.
