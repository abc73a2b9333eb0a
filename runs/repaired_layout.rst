.. ==========================================================================
.. repaired_layout.rst : layout runs of the repaired RTL (runs 49 to 51)
.. ==========================================================================

=============================
Layout of the Repaired RTL
=============================

The two faults of ``function_repair.rst`` are mended in the RTL of both
levels, so both levels and both revisions are laid out anew by ``make
signoff`` from a clean checkout, each run in a clone of its commit with
``build/`` linked to an empty folder.

Runs 49 and 50
==============

Run 49 (dff84c3) was stopped at the bank's global route: the clock tree
stage read -88.2 ps on the bank's ``rebuilding`` output against its 500 ps
budget, since dff84c3 drove the port through an OR of the rebuild flop and
the test-mode mark. 86c203b drives it from a flop of its own. Run 50
(86c203b) was at the bank's detailed route, with one marker left in every
pass from the sixth, when the machine stopped; nothing of it was kept.

Run 51
======

``make signoff`` in a clean clone of 00ab03d, whose RTL is that of
86c203b (00ab03d changes the testbench only), started at 12:51 UTC with
the machine shared with CI runs and the function sign-off runs of
``function_repair.rst``.

Stage times (UTC, from the build folder's stamps and logs):

==========================================  ===============  ==========
Stage                                       Time             Length
==========================================  ===============  ==========
Bank from the RTL to GDS (14 threads)       12:51 - 13:41    50 min
  of it, detailed route                     13:15 - 13:38    23 min
Bank closing round                          13:41 - 14:08    27 min
Bank views, three corners, read back        14:08 - 14:11    3 min
Bank sign-off, recorded (-j 2)              14:11 - 15:36    1 h 25 min
Bank early views and their checks           to 16:11         --
ECO bank, first round (2 threads)           14:11 - 15:08    57 min
ECO bank, second round (2 threads)          15:08 - 16:08    1 h
ECO bank sign-off, stopped (frozen fails)   16:33 - 16:45    --
ECO bank, both rounds again (10 threads)    16:44 - 17:29    45 min
ECO bank views, read back (-j 6)            17:29 - 17:45    16 min
ECO bank sign-off, recorded (-j 12)         17:45 - 18:08    23 min
Top from the bank's views to global route   14:11 - 14:41    30 min
Top detailed route (12 threads)             14:41 - 17:19    2 h 35 min
Top's report and GDS                        17:19 - 17:27    8 min
==========================================  ===============  ==========

The bank's detailed route took 23 minutes at 14 threads. Its markers by
pass: 8,248 after the first, then 1,605, 1,114, 68, 4 and 4, then 1 or 2
(2 in five passes) from the seventh pass to the fortieth, and 0 at the
forty-first. The route report lists no violation.

The bank's closing round (``make bank-close``) ended at setup +9.22 ps
(SS) and hold +5.84 ps (FF) by its own timing on the routes; sign-off
read +8.28 ps and +6.28 ps on the same database (gaps 0.94 ps and
0.44 ps).

Bank sign-off
-------------

The graph's recorded run ended **SIGNOFF PASS umq_bank: 27 passed**, with
lock, frozen, antenna, rebuilt, levels, faults and record not applicable
in the clean folder, as in run 44. Its figures:

===========================  ========================================
Item                         Figure
===========================  ========================================
Setup, SS (func and shift)   +8.28 ps
Hold, FF                     +6.28 ps (SS +9.67 ps, TT +7.73 ps)
Cells                        28,950 synthesized, 30,590 placed
Cell area                    4,293.6 um2, utilization 70.9%
Router markers, DRC          0 and 0
Static IR drop               0.42% (2.95 mV)
Power at the workload        32.35 mW (SRAMs 23.32 mW)
Clock                        latency 269 ps (SS), skew 47.5 ps
Coverage                     100% of lines, 99.4% of branches
Mutants                      30 of 30, 19 of 20 in control
===========================  ========================================

The recorded figures stay in the clone's ``runs/signoff.csv``; the
committed one keeps release 1.1's, whose record check a release of the
repaired RTL would replace once all four configurations are recorded.

On the closed bank, outside the graph (whose own checks wait for the
top), the project's check scripts read: hold buffers 3.40% of the cell
area (1,429 buffers, 145.8 um2; ``scripts/hold_share.tcl``), SLVT 20.09%
of the cells (``scripts/slvt_share.tcl``), and the scan shift passes
through 4 chains of 4,227 flops in 2,178 cycles (``scripts/scan_shift.sh``
as ``make scan-shift`` calls it). The bank's views were written and read
back at three corners, and each early view passed its check
(``make bank-views``).

ECO bank
--------

The traffic-class ECO's two rounds on the closed bank ended at setup
+10.71 ps and hold +6.28 ps (first round, route 51 min) and +10.91 ps and
+6.19 ps (second round, route 54 min), by their own timing. The graph's
sign-off of that database failed its frozen placement (6 of 7 items): the
first round's repair had made ``hold5482`` a ``BUFx4_ASAP7_75t_SL`` in
place of ``HB4xp67_ASAP7_75t_R``, both 378 units wide, and legalisation,
which then locked only cells that kept their routed master, moved it one
row (88.074, 34.56 R0 to 88.074, 34.29 MX). The round counted it (``ECO
cells: 12 added, 0 removed, 24 resized, 1 moved``). That sign-off run was
stopped once the cause was read, after its placement, grid, size,
structure, design, equivalence, crossings and LVS groups had passed
(the project's ECO count had read 99 of 30,594 cells changed, 0.32%, with
the moved cell among the 25 resized, since it counts a cell once); stopping it
also ended the graph's step, so the graph ran no step after the top's
route (below).

cf32cda locks every cell placed as routed whose master keeps its width.
Both ECO rounds then ran again in the same folder on 10 threads (``make
eco-bank ECO_THREADS=10``, the clone brought to cf32cda): the first round
ended with ``ECO cells: 12 added, 0 removed, 24 resized, 0 moved`` at
+10.71 ps and +6.28 ps, its route in 14 min, and the second with ``0
added, 0 removed, 1 resized, 0 moved`` at +10.90 ps and +6.05 ps. The
ECO views were written again and read back, each early view passing its
check, the project's ECO count read 99 of 30,594 cells changed (0.32%,
0 moved), and the sign-off (``signoff run signoff/umq_bank_eco.toml -j 12
--record``, the graph's step by hand on more threads, 17:45 - 18:08)
ended **SIGNOFF PASS umq_bank_eco: 28 passed**, with lock, antenna,
rebuilt, levels, faults and record not applicable: setup +10.93 ps, hold
+6.07 ps, 0.32% of cells changed against the specification's 2%, frozen
placement 7 of 7, DRC and router markers 0, IR drop 0.42%, power 32.34
mW, lines 100%, branches 99.4%, mutants 30 of 30 and 18 of 20 in control.
The ECO tree that it read was made by the graph at its start, from
00ab03d's testbench, which does not catch mutant 110 (``function_repair.rst``);
``make`` does not make the tree again when only the testbench changes.

A first try at those views and that sign-off, started while the second
round still ran, read the earlier round's database and failed its frozen
placement the same way; it was stopped and is not counted.

The picture of the closed bank is ``runs/umq_bank_run51_route.png``
(``make bank-route-image``), M1 and M2 left out.

Top
---

The top was synthesized on the bank's late views from 14:11 and reached
its global route at 14:41 without overflow; the repair there ended at
setup +17.8 ps and hold +5.0 ps by the flow's estimate. Its detailed route
on 12 threads took 2 h 35 min (14:41 - 17:19). Markers by pass: 24,488,
7,205, 4,992, 453, 14, 10, 6, 6, then 2 from the ninth pass to the
nineteenth, and 0 at the twentieth. The flow's final report read setup
-0.99 ps and hold +3.61 ps; the two closing rounds follow it.

The graph's step for the ECO bank's sign-off had been stopped (above), so
make started no new target, while the top's own recipe went on into its
flat hold tables (the clone then at cf32cda, whose changes since 00ab03d
do not touch them). The graph was stopped at 17:49, when the tables were
written and before the first closing round, to give the ECO bank's
sign-off the machine. Flat timing of the routed top with the routed
banks, before any round (``make top-flat-hold-tables``):

======  ======  ==========  ======================================
Mode    Corner  Setup WNS   Hold WNS (failing endpoints)
======  ======  ==========  ======================================
func    SS      +8.28 ps    +4.48 ps (0)
func    FF      +129.34 ps  -9.28 ps (1)
shift   SS      +1,554 ps   -18.45 ps (1)
shift   FF      +1,699 ps   -9.28 ps (2)
======  ======  ==========  ======================================

These hold misses are what the top's two closing rounds repair (as in run
48); they were not run.

The routed top, before any round, with its clock wires and the banks as
abstracts, is ``runs/umq_run51_top_route.png`` (``make top-picture
TOP_CLOSED=`` the top's ``base`` results, the picture then renamed).

Not run in run 51: the top's sign-off and the ECO top with its sign-off,
the own checks across the levels (flat timing, clock arrival, IR sum,
channels, both scan shifts through the top), ``make top-hold-views``, the
top's hand-off views and the databases' hashes.
