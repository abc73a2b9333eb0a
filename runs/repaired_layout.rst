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

These tables, and every flat figure of the project before 2db3027, lack
the wires of the nets that cross a bank pin (below).

The routed top, before any round, with its clock wires and the banks as
abstracts, is ``runs/umq_run51_top_route.png`` (``make top-picture
TOP_CLOSED=`` the top's ``base`` results, the picture then renamed).

Run 51 continued
================

The build folder outlasted the working session, and the graph went on in
the same clone and folder from 19:15 UTC. The clone was brought to later
commits on the way; none of them changes the RTL, the bank's flow or the
top's flow before its closing rounds. The first round ran at 3dddaa9,
the second at efc508e (the two commits below), and the rest of the graph
at ccd6cfb.

First closing round
-------------------

``make top-eco-round`` (19:15 - 19:42 with its report and GDS, 12 threads) on the
flat tables above: the bank clock branch trimmed to head SL and pairs L
(worst bank 11.8 ps from the top's mean by those tables, 12.8 ps
before), 4 delay cells ahead of flat hold misses, no port buffer, and 7
repeaters on nets whose slew on the views exceeded 290 ps, among them
``net10704`` (482 ps at two bank pins). Its own end read setup +19.61 ps
and hold +5.07 ps; the flow's report on its routed result read setup
-51.30 ps (``u_bank7/ins_desc[47]``, behind ``net12885``, which the
first round's repair had made). Router markers by pass: 1,697, 90, 66, 4,
3, 1, 1 and 0.

Nets across bank pins
---------------------

The second round's flat tables were being written when a probe of the
hold comparison (``make top-hold-views``, item 3 of the hold-safe views)
traced its misses of release 1.1 to flat timing rather than to the
views. OpenSTA keeps one parasitic network for each flat net, the last
one read. The flat sessions read each bank's SPEF under its instance
path and then the top's, so each of the 2,621 nets across a bank pin kept
only the top's piece, whose driver or loads lie inside the bank, and was
timed with its pin capacitances alone (``report_parasitic_annotation``:
2,621 partially unannotated drivers, in run 48's sessions as in these).
On the base top of run 51, ``u_bank1/report_key[3]`` to
``u_select/key_held[67]`` read 0.46 fF at its driver and no wire; read
top first, the bank's piece won instead (1.37 fF); neither is the net.

2db3027 adds ``scripts/spef_join.py``, which writes one network for each
of the 2,654 top nets with a bank pin on it, the top's piece and each
bank's piece (3,896 of them; 64 bank pins have no net inside the bank)
joined at the pin, read after the other SPEF files. The flat-timing and
clock-skew verdicts and the hold comparison now refuse any session with
a partially annotated driver (``make flat-timing-join-fault``, a session
without the join, fails both verdicts, as it must; the two delay-cell
faults pass as before with their SPEF rewritten alongside the netlist).
The same routed top, func SS, by the old and the joined sessions:

==========================  =================  =================
Figure (base top, func SS)  Pieces not joined  Pieces joined
==========================  =================  =================
Setup WNS                   +8.28 ps           -60.39 ps (19)
Hold WNS                    +4.48 ps           +16.66 ps
Banks' clock from the top   -7.0 to +4.5 ps    +9.9 to +21.7 ps
==========================  =================  =================

The setup miss lies behind ``net10704`` (57 fF, 491 ps of slew at
``u_bank3/hold6423/A``), which the first round had already split. On the
first round's result the joined sessions read setup -66.93 ps at SS
(func; 13 endpoints, the insert registers of banks 3 and 7 behind
``net12885``), hold +5.02 ps at FF, and the banks' clock -2.8 to +9.2 ps
from the top's mean at SS and +7.6 to +18.2 ps at FF. Those tables,
written by 2db3027's sessions on that result, are the second round's.

Second closing round
--------------------

``make top-eco-close`` stopped twice before its route. On the first
round's guides its ``repair_design`` stopped with RSZ-0074 on
``net10661`` (route to 2 pins of 3), a net to which the first round had
added a repeater and whose saved guides reach all four of its pins.
Routed globally afresh before the edits, the bank clock trim's trial
swaps no longer timed back to their start (FLW-0978, 184.2 ps against
210.5 ps). efc508e routes the whole top globally after the edits and
before the repairs (``ECO_FRESH_GLOBAL_ROUTE``, set for the second round
only), with the detailed wires kept. The third attempt (20:05 - 20:35 with
its report and GDS) trimmed the branch to head SL and pairs SL (worst bank
15.1 ps from the top's mean, 18.2 ps before), found no flat hold miss
to mend, split ``net12885`` (303.3 ps), and repaired 8 slew misses, 7
setup endpoints and 241 hold endpoints (16 hold buffers) at a hold margin
of 10 ps: ``ECO cells: 238 added, 0 removed, 6 resized, 1 moved``. Its
own end read setup +22.43 ps and hold +9.23 ps; the flow's report on the
routed result reads setup +17.81 ps, no hold miss, and 4 pins over the
flow SDC's 280 ps slew limit (``res_tag[3]`` 295.15 ps, the library's
limit being 320 ps). Router markers by pass: 955, 132, 110, 2, 1, 1
and 0.

The graph then went on at ccd6cfb (``make eco-tree`` first, so that the
ECO tree holds the current testbench): the ECO top was written around the
ECO bank's abstract in about a minute, and the ECO bank's sign-off ran
again with the graph's recipe on 6 threads (20:35 - 21:08), ending
**SIGNOFF PASS umq_bank_eco: 28 passed** with 19 of 20 control mutants
caught (mutant 110 now among them), setup +10.93 ps and hold +6.07 ps as
before. The top's sign-off of the second round's result ended **SIGNOFF
PASS umq: 28 passed** (setup +17.81 ps at SS, hold +8.69 ps at FF, IR
drop 1.69%, power 273.54 mW). The own checks that followed timed it
flat with the pieces joined: setup +4.51 ps at SS (func;
``u_bank7/insert_desc[47]``), hold -1.21 ps at FF in both modes at the
output port ``scan_out[2]``, whose slack the first round's tables had put
above 10 ps; the second round's trim had moved the banks' clock after
its tables were taken. The graph's ECO top sign-off and own checks were
stopped there, and the views written by its hand-off step (from 20:36,
each level's three corners side by side as ccd6cfb has them, the top's
in about 20 minutes) were written again later (below).

Third closing round
-------------------

c0af8bc adds a third round (``make top-eco-final``, variant
``eco_final``, after ``make top-final-flat-hold-tables`` on the second
round's result), which runs only the flat hold edit, now able to drive an
output port: ``Delay cells ahead of flat hold misses and near misses
(under 5 ps): 2``, at ``scan_out[2]`` and ``scan_out[0]`` (4.72 ps). Its
result is the closed top. The tables (the graph's three sessions on the
second round's result, and its shift session at FF again) and the round
took 21:55 - 22:27: ``ECO cells: 2 added, 0 removed, 0 resized, 0
moved``, its router's one pass ending at 0 markers, and the flow's report on the
result setup +18.03 ps, no hold miss, and the same 4 pins over the flow
SDC's 280 ps slew limit as the second round's.

Early views
-----------

The hold comparison on the second round's result, with flat timing now
joined, still failed at 1,713 pins, every one a bank output: the views
read hold up to 37.53 ps (SS, ``u_bank7/scan_out[2]``) and 15.39 ps (FF,
``u_bank5/credit_grant``) more optimistically than flat; every input was
hold-safe. The bank's early view gave ``scan_out[2]`` 324.31 ps from its
clock pin, where flat timing inside the top read 310.6 ps. A load set
after the SPEF is read is not timed until the SPEF is read again: the
early view's session set each table point's load after reading the
parasitics, so its clock-to-output figures were timed at the SDC's 10 fF
at the small load points (``scan_out[2]`` at 1.09 fF outside: 344.82 ps
with its port buffer at 10.35 fF; with the SPEF read again, 322.59 ps at
1.44 fF). The early view check could not see it, since it compares the
view with the figures of the session that wrote it.

c7fb3d6 reads the session's parasitics again after every change of load.
The bank's early views written so (three corners side by side, one
thread each, 43 minutes) then failed their own check at 900 of 18,396
points, by up to 1.92 ps (``credit_grant``, whose pin is 6.01 fF): a
reader never loads an output below its pin's capacitance, and the table
points below it, timed with no load outside, made interpolation read
later than the figure there. 3495d7a sets those points on the line
through that figure. The bank's and the ECO bank's early views were then
written again in place (run 51's folder, 22:08 - 22:41, six sessions side
by side on one thread each), and every corner of both passed its check
(18,396 clock-to-output points and 6,084 hold points for the bank, 6,156
for the ECO bank, least margin 0.000 ps).

``make top-hold-views`` on the closed top with these bank views (22:49 -
23:03) fails at 1 of 3,872 bank pins: ``u_bank1/rebuilding`` reads hold
0.32 ps more optimistically on the views than flat at SS (230.62 ps
against 230.29 ps); at FF every pin is hold-safe, the closest by 2.77 ps.
On the second round's result with the earlier views it had failed at
1,713 pins by up to 37.53 ps, and on release 1.1's top (run 48) at 3,743
pins by up to 149.2 ps. The last 0.32 ps is not traced.

Sign-off and own checks of the closed top
-----------------------------------------

After the third round (from 22:28, 3495d7a; the steps by the graph's own
recipes and stamps, run from a script while the early views were
written): the ECO top was written again around the ECO bank's abstract,
and both top-level sign-offs ran side by side on 7 jobs each (22:28 -
23:23):

==============  ==============================================================
Configuration   Recorded sign-off
==============  ==============================================================
``umq``         **SIGNOFF PASS umq: 28 passed** (lock, frozen, antenna, rebuilt,
                faults and record not applicable): setup +18.03 ps at SS, hold
                +8.69 ps at FF, DRC and router markers 0, static drop 1.69%,
                power 273.54 mW, lines 99.6%, branches 99.2%, mutants 29 of
                30 and 19 of 20 (6 and 100 survive)
``umq_eco``     **SIGNOFF PASS umq_eco: 29 passed** (lock, antenna, rebuilt,
                faults and record not applicable): setup +17.48 ps, hold
                +8.69 ps, frozen against the closed top 8 of 8, the same
                coverage and mutants
==============  ==============================================================

The own checks (``make -k own-checks top-scan-shift scan-shift``, the
graph's step, from 23:23):

=====================  ==========================================================
Check                  Result
=====================  ==========================================================
Flat timing            PASS: setup +4.73 ps at SS (func), +121.52 ps at FF; hold
                       +16.68 ps at SS, +4.95 ps at FF; both modes alike
Clock arrival          FAIL: banks +5.0 to +26.4 ps from the top's mean at SS and
                       +18.3 to +38.8 ps at FF (``u_bank4``), at most 15 ps;
                       ``u_regs/hit_snapshot[20]`` -57.4 ps from the mean at FF
IR sum                 FAIL at 3495d7a on its own read of the top's log (1.19e-02
                       V beside 1.69 %); at 196b2a7, which allows both roundings,
                       PASS: VDD 0.420% + 1.700% = 2.120%, VSS 2.021%
Channels               PASS: 24 bank sides, 4.896 to 5.040 um
Hold buffers           PASS: bank 3.40%, top 1.51%
SLVT                   PASS: top 20.54%, bank 20.09%
Scan shift             PASS: bank 4 chains, 4,227 flops, 2,178 cycles; top with
                       the banks joined 5 chains, 39,933 flops, 20,158 cycles
=====================  ==========================================================

Against the first round's result (joined tables), the second round's
result put the banks' registers 11 to 32 ps later (SS: banks 2 and 6
+10.9 ps, banks 3 and 7 +31.7 ps, the rest about +20.5 ps) and the top's
register mean 3.3 ps (SS) and 2.4 ps (FF) later, although its trim
(head SL, pairs SL in place of head SL, pairs L) was chosen to bring the
worst bank to 15.1 ps. Why the trim's prediction and the result differ
is not traced; the third round, which changes only two delay cells at
output ports, left the banks' means within 0.3 ps.

The hand-off views of both tops were written again with the new bank
views (``make -j 3 top-views`` from 22:41, 76 minutes with the sign-offs
beside it; the ECO top's after it), each read back and each corner's
early view passing its check; the ECO top's followed (to 00:30), then the
databases' hashes, and the hand-off step ended with exit status 0. The
top's views note a clk register mean of 464.2 ps at SS, 362.4 ps at TT
and 304.1 ps at FF, the ECO top's 458.3, 357.7 and 299.9 ps. The graph's
verdict (``make signoff``, 00:30) lists every step at exit status 0 but
the own checks (2), and so fails.

The closed top's picture is ``runs/umq_run51_route.png`` (``make
top-picture``), clock wires only, banks as abstracts.

