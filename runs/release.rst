.. ==========================================================================
.. release.rst : release 1.0 and make signoff from a clean checkout
.. ==========================================================================

=======================================================
Release 1.0 and ``make signoff`` from a clean checkout
=======================================================

Release 1.0
===========

Release 1.0 is commit 22fb4fb. ``signoff run --release`` read its
configurations with the databases of runs 26, 32 and 43, one run for
each of the four configurations, each in a folder of its own under
``build/signoff/``:

=============  ===============================  =======  ==  ====================================
Configuration  Database                         Time     -j  Verdict
=============  ===============================  =======  ==  ====================================
umq_bank       run 26 (``make bank-close``)     2,121 s  2   SIGNOFF PASS umq_bank: 29 passed
umq_bank_eco   run 32 (``make eco-bank``)       2,237 s  2   SIGNOFF PASS umq_bank_eco: 30 passed
umq            run 43 (``make top-eco-close``)  6,916 s  2   SIGNOFF PASS umq: 30 passed
umq_eco        run 43's ECO revision            4,935 s  3   SIGNOFF PASS umq_eco: 31 passed
=============  ===============================  =======  ==  ====================================

Not applicable in each: antenna (the kit has no antenna rules), rebuilt
(no rebuilt view is listed) and faults (no fault run is listed); frozen
for the two base configurations, which freeze nothing; levels for the
two bank configurations, which hold no hardened block. The ECO
configurations' frozen checks compared them with their bases and
passed. In each the record check compared the run's figures with ``runs/signoff.csv`` and
passed (18 or 19 figures). The figures of the runs, as printed:

* umq_bank: setup +9.956 ps, hold +0.286 ps, 4,221.4 um2 of cells, 28,695
  synthesized cells, 32.332 mW, 202,280 um of wire.
* umq_bank_eco: setup +5.717 ps, hold +0.148 ps, 4,231.1 um2, 0.267% of
  the cells changed, 32.352 mW.
* umq: setup +6.743 ps, hold +10.032 ps, 5,240.5 um2 of the top's own
  cells, 273.48 mW, 556,360 um of wire, 30,394 timed endpoints.
* umq_eco: setup +6.743 ps, hold +10.032 ps, 5,240.5 um2, 273.66 mW,
  30,458 timed endpoints (64 more than the base).

How far the databases follow from the release commit: run 44 (below)
rebuilt the bank and the ECO bank from 22fb4fb to the same figures. The
top's database was made by the closing rounds at 1d05308, whose scripts
changed since only in one inner loop (8005204, exercised on run 42's
database with the same result); but its clock tree comes from commit
3956fd2, and 22fb4fb builds a different one (below).

Run 44: ``make signoff`` from a clean checkout
==============================================

Commit 22fb4fb was cloned into a new folder, ``build/`` linked to a new,
empty folder, and ``make signoff`` started at 10:38 UTC.

Its first start stopped at once: the flow's make, under the graph's
``make -j 3``, reached ``2_floorplan.sdc`` before the floorplan step and
has no rule for ``2_1_floorplan.sdc`` (run 35 had started the bank's
flow outside the parallel graph). The flow's make now runs its stages
one at a time under any parallel make (commit 22fb4fb), and the graph's
thread counts follow its longest chain: the bank's layout at 14 threads
with the machine to itself, the top's at 12, the ECO bank and the
bank-level sign-off runs beside the top at 2, and the top-level sign-off
runs at 6 each. The ECO top's sign-off no longer waits for the base
top's, which reads nothing of it.

Stage times (UTC, from the build folder's stamps and logs):

=========================================  ===============  ==========
Stage                                      From - to        Time
=========================================  ===============  ==========
Bank from the RTL to GDS                   10:38 - 11:13    35 min
Bank closing round                         11:13 - 11:24    11 min
Bank views, three corners, read back       11:24 - 11:27    3 min
Bank sign-off, recorded (-j 2)             11:24 - 12:02    38 min
ECO bank, two rounds and views (2 thr.)    11:24 - 13:21    1 h 57 min
ECO bank sign-off, recorded (-j 2)         13:21 - 14:02    41 min
Top from the bank's views to GDS           11:27 - 14:14    2 h 47 min
  of it, detailed route (12 threads)       11:49 - 14:09    2 h 20 min
Flat hold tables on the routed top         14:14 - 14:23    9 min
First closing round                        14:23 - 14:50    27 min
Flat hold tables on the first round        14:50 - 14:59    9 min
Second closing round                       14:59 - 15:21    22 min
ECO top written (``make eco-top``)         15:21 - 15:22    1 min
Top sign-off, recorded (-j 6)              15:22 - 16:11    49 min
ECO top sign-off, recorded (-j 6)          15:22 - 16:11    49 min
Own checks and both scan shifts            16:11 - 16:26    15 min
Whole run, exit status 0                   10:38 - 16:26    5 h 48 min
=========================================  ===============  ==========

The run shared the machine with the four ``--release`` runs above until
14:15 (load 15 to 20 on 15 cores), so its detailed route of the top took
2 h 20 min against 1 h 47 min for run 31's at 14 threads.

The bank's recorded sign-off in the clean folder ended **SIGNOFF PASS
umq_bank: 27 passed** (lock not applicable: the clean folder has no
locked limits beside it to compare; record not applicable: its 16
figures were written, not compared). Its figures equal run 26's to the
last printed digit (setup +9.956 ps, hold +0.286 ps, 4,221.39 um2, 202,280
um of wire), so the bank's flow repeats exactly at 14 threads, where run
26 ran at 8: the hash of the routed database in the flow's log is equal
(8b182f7722c5da446519). The ECO bank's recorded sign-off ended **SIGNOFF
PASS umq_bank_eco: 28 passed** (lock and record not applicable as
above), its figures again equal to run 32's (setup +5.717 ps, hold +0.148
ps, 0.267% of the cells changed). The clean folder's ``runs/signoff.csv``
came out unchanged by both.

The top from scratch is not a replay of run 43
-----------------------------------------------

The top's placement in run 44 is the same database as run 30's (the
placement log's hash of ``3_3_place_gp.odb`` is equal), but its clock
tree is not. Release 1.0's top descends from run 31, whose clock tree
was built at commit 3956fd2 (run 30), when the trunk's wiring rule was
double width and double spacing. Run 31 took run 30's global route and
gave the trunk's nets the rule of e46ff63, double spacing at the default
width (``scripts/top_trunk_rule.tcl``, ``runs/top_route.rst``), before
its detailed route; the tree was not built again for the narrower
wire. At 22fb4fb the trunk script builds the tree for the wire it is routed with: the taps
arrive at 306.1 ps at SS in place of 274.6 ps, the bank clock pins at
253.2 ps in place of 223.9 ps, and the channel stem's lead takes two
delay stages (52.5 ps for a gap of 43.9 ps) in place of one (28.9 ps for
28.7 ps); the tree has 66 buffers in place of 65. Everything after the
tree in run 44 is therefore a new layout that the closing rounds, whose
edits were read from runs 36 to 43, meet for the first time. Run 43's
own sign-off and the release runs stand as recorded; whether the
committed flow closes the top from an empty folder is what run 44
answers.

Run 44's first closing round read -19.20 ps of setup and +0.94 ps of
hold on its input (the base's extraction, the mode SDC), put one clock
buffer ahead of bank 0, 132 delay cells at flat hold misses and near
misses, and after repair read +20.26 ps and +5.10 ps in its own session
(wire load models for the new nets); its detailed route ended with 0
violations after 7 passes.

Its second round read +7.17 ps and +5.11 ps on its input, added 13
delay cells and one repeater, and its route ended with 0 violations.

Verdicts of run 44
------------------

.. image:: umq_run44_route.png
   :alt: Run 44's closed top: banks as abstracts, the spine's clock wires

The picture is written by ``flow/scripts/top_picture.tcl`` from run 44's
closed top (the command of ``make top-picture`` with the picture's name
changed): the eight banks as abstracts, the spine's clock wires and the
clock stem up the central channel.

``make signoff`` ended with exit status 0 after 20,906 s (5 h 48 min 26 s),
every step's status 0:

* **SIGNOFF PASS umq_bank: 27 passed**, **SIGNOFF PASS umq_bank_eco: 28
  passed** (as above).
* **SIGNOFF PASS umq: 28 passed** (lock and record not applicable as
  above): setup +13.24 ps at SS, hold +9.08 ps at FF, 5,231.3 um2 of the
  top's cells, 557,250 um of wire, 273.48 mW; DRC, LVS, routing, IR,
  gate simulation, coverage and mutants pass.
* **SIGNOFF PASS umq_eco: 29 passed**: setup +12.89 ps, hold +9.08 ps,
  frozen against run 44's closed top.
* Own checks: flat timing PASS (func: setup +9.96 ps at SS, hold +4.91 ps
  at FF; shift: hold +4.91 ps), clock arrival PASS (clk insertion 543.0
  ps at SS, banks -16.8 ps from the top), IR sum PASS (VDD 2.106%, VSS
  2.021%), hold share 2.09% at the top and 3.41% in the bank, SLVT 20.33%
  and 20.57%, channels 4.896 to 5.040 um, SCAN PASS through the bank
  (4 chains, 4,225 flops) and through the top with the banks joined (5
  chains, 39,917 flops).

Run 44's figures went into the clean folder's ``runs/signoff.csv``;
the committed one keeps run 43's, which release 1.0 and its
``--release`` runs compare with. The committed flow thus closes both
levels and both revisions from an empty folder. Its top is not run 43's
(above) and is not the release's database; it meets setup by 6.5 ps
more and hold by 0.95 ps less at sign-off.

Run 48: ``make signoff`` from a clean checkout, for release 1.1
===============================================================

Commit 7044d4c was cloned into a new folder beside the working checkout,
so that sign-off's lock check compares the locked limits, ``build/``
linked to a new, empty folder, and ``make signoff`` (recording) started
at 04:19 UTC.

Its bank, from the RTL to GDS at 14 threads, ended at 05:31 and its
closing round at 05:56. Every database of the bank's flow hashed equal,
stage by stage from ``1_synth.odb`` to ``6_final.odb``, to run 46's,
which the same inputs built at 262b00a a day before. The closing round
ended as run 47's did (setup +10.05 ps, hold +6.15 ps, 26 hold buffers).

Two steps of the graph then stopped, each at a fault of the flow that
no run had reached before:

* The bank's views that the top's flow reads (``make bank-views-late``)
  were written, but their read-back asked for the early views too, which
  only ``make bank-views`` writes (``FAIL view_files 9 of 12 present``).
  The late-only read-back now leaves them out (``VIEWS_CHECK_EARLY=0``);
  ``make bank-views`` still checks all twelve.
* The ECO bank's first closing round stopped at once with FLW-0925: the
  cones' edit (``5_eco_cones.odb``) adds 68 nets without global route
  guides, and the router then loads none. The round now routes such an
  input globally as a whole under the platform's layers before its
  incremental route; the detailed wires stay, and only the nets whose
  wires the round removes are routed again.

Both are commit f0a1832, whose flow differs from 7044d4c's only there;
the bank's flow and its closing round do not take either branch. The
run was stopped at 06:16 (the bank's sign-off had started) and ``make -k
signoff`` started again in the same folder at f0a1832 at 06:17, from
the bank's stamp: so the bank comes from 7044d4c's run and everything
after it from f0a1832's. ``-k`` lets independent steps go on if one
fails; the verdict step fails if any step did.

The late views' read-back passed, and the ECO bank's first round routed
the 68 nets globally, repaired, and ended its repair at setup +10.13 ps
and hold +6.16 ps in its own session (10 cells added, 9 resized; 149
nets to route).

The bank's recorded sign-off in this folder ended **SIGNOFF PASS
umq_bank: 28 passed** at 07:29, with the lock check passing (2 of 2
items) and the record not applicable (its figures written): setup +9.787
ps, hold +5.922 ps, 4,223.33 um2 of cells, 28,695 synthesized cells,
32.334 mW, 202,286 um of wire. Release 1.0's bank read setup +9.956 ps
and hold +0.286 ps; the difference is the round's flow SDC (run 47).

In the same folder, beside the top's layout:

* The ECO bank's second round ended its repair at setup +10.20 ps and
  hold +6.18 ps in its own session (13 nets to route). On 2 threads the
  first round took 1 h 47 min (06:17 - 08:04) and the second, from
  08:04, routed to 0 violations by 09:55 and was in its GDS merge at
  10:00; the first round's route too ended with 0 violations. Run 44
  took 1 h 57 min for both rounds and the views.
* The bank's early views were written and read back (``make
  bank-views``, exit status 0 at 08:17). Each corner's check passed:
  at FF, 18,396 clock-to-output points no later than flat and 6,084
  hold points no smaller than flat.

The top from the bank's late views: synthesis to the clock tree
06:17 - 06:42. Global route 06:42 - 06:58 ended without overflow after
the extra iterations (6 min). Its repair left setup +15.23 ps and hold
+5.14 ps on global-route estimates, with 621,847 um of routed wire. Its
detailed route on 12 threads began at 06:58:

===========================  ==========  ==========
Pass                         Time        Violations
===========================  ==========  ==========
First                        40 min      24,517
Second                       59 min      7,155
Third                        50 min      4,941
Fourth, 80% when stopped     --          1,561
===========================  ==========  ==========

Each pass's figure is its last line (``Completing 100% with N
violations``) in the route's log, and for the stopped pass the last line
that it printed. This table first gave, for each pass, the figure that the
next pass printed at 10% (29,784, 7,498, 5,332), and for the fourth pass
a line read before the stop (2,674 at 60%); the log gives the figures
above.

Run 44's detailed route of the top took 2 h 20 min in all. Runs 23 and
27 (``runs/top_route.rst``) read the same slow fall after the first pass.
On this machine the bank's layout took 1 h 11 min to GDS at 14 threads,
against 35 min in run 44.

Where run 48 stopped
--------------------

Run 48 was stopped at 10:00 UTC, while the top's fourth detailed route
pass ran and the ECO bank's second round merged its GDS.
Stopping ends every step that is running, and the flow keeps no partial
route, so the top's detailed route starts again from ``5_1_grt.odb``
when the graph goes on. What was
not run: the top's detailed route to its end, the flat sessions, both
closing rounds (the clock trim and the new round at the top), the ECO
bank's views and sign-off, the ECO top, both top-level sign-off runs,
the own checks with the new clock bounds, both scan shifts through the
top, the top's views and the hashes.

From the stage times above, the whole graph takes over 7 h on this
machine along its longest chain: the bank to its views 1 h 42 min
(04:19 - 06:01), the top to GDS over 3 h 45 min (its detailed route had
run 3 h 2 min, in its fourth pass, when stopped), then by run 44's
times the two closing rounds with their flat sessions about 1 h 10 min,
the top's sign-off about 50 min and the own checks about 15 min. Run 44
took 5 h 48 min.

Run 48 goes on
--------------

The graph went on in the same folder at 11:04 UTC (``make -k signoff``
at f0a1832, from the stamps), with the machine to itself apart from the
sign-off runs below and one CI run (15:47 - 16:01).

The ECO bank's second round had ended before the stop: its route at
09:55, its report and its GDS at 09:59 (``6_final.gds`` and the merge
log complete), and the ``ls`` that ends ``make eco-bank`` passed; the
stop fell in ``make eco-views``, which had written the slow late view.
The graph's ``eco-bank`` step repeats both of the ECO bank's rounds
whenever it runs, since those rounds are make's phony targets and not
files (Open, README), and would have taken about 3 h 40 min on 2
threads beside the top. Its stamp was therefore set outside the graph at 11:03,
with the ECO bank's two round databases hashed first
(``6_final.odb`` of variants ``eco_route`` and ``eco``), and ``make
eco-views`` ran by itself beside the graph. It ended with exit status 0
at 11:59 (57 min): the slow, typical and fast late and early views
written, and each corner's early view check passing (18,396
clock-to-output points no later than flat and 6,156 hold points no
smaller than flat, least margin 0.000 ps).

One more thing touched the folder before the graph went on: a dry run
(``make -n -k signoff``, piped into ``head``) executes recipe lines that
name ``$(MAKE)``, and the ECO bank's sign-off step is one such line. It
started ``signoff run signoff/umq_bank_eco.toml`` for a moment, which
emptied ``build/signoff/umq_bank_eco`` (empty before) and wrote exit
status 141 into its stamp. The stamp was deleted before the graph
started, and the graph ran that sign-off in full.

Sign-off of the ECO bank in the graph (recorded, 2 threads, 11:04 -
12:19): **SIGNOFF PASS umq_bank_eco: 29 passed** (not applicable:
antenna, rebuilt, levels, faults, record), lock check passing. Setup
+10.573 ps at SS, hold +6.185 ps at FF, 4,233.59 um2 of cells, 76 cells
added, 11 resized, 0 removed and 0 moved (0.286% of the cells against
2%), 32.354 mW, 203,336 um of wire. The second round's own end of repair
read +10.20 ps and +6.18 ps on the same database: gaps of 0.37 ps and
0.005 ps.

``signoff run --release`` of the bank configurations, each in its own
folder under ``build/signoff/`` of the same build, on the databases
that the graph had finished (the bank's and the ECO bank's do not
change after their stamps), with the figures just recorded in the
folder's ``runs/signoff.csv``:

=============  =====================  ===========  ==  ========================================
Configuration  Folder                 Time         -j  Verdict
=============  =====================  ===========  ==  ========================================
umq_bank       release_umq_bank       1 h 8 min    2   SIGNOFF PASS umq_bank: 29 passed
umq_bank_eco   release_umq_bank_eco   1 h 16 min   2   SIGNOFF PASS umq_bank_eco: 30 passed
=============  =====================  ===========  ==  ========================================

Not applicable in the bank's: frozen, antenna, rebuilt, levels and
faults; in the ECO bank's: antenna, rebuilt, levels and faults (its
frozen check compared it with the base bank and passed, 7 of 7). Both
lock checks passed, and the record check passed against the figures
that the graph had written (18 of 18 items in the bank's, 19 of 19 in the ECO bank's). These runs
started at 12:13 and 14:25 UTC, beside the top's detailed route, so
before the graph had ended. The top's databases play no part in them,
but the release runs all four after the graph has ended, so these two
stand as a first pass of the bank configurations.

The top's detailed route started again from ``5_1_grt.odb`` at 11:04 on
12 threads. Its first three passes ended with the same counts as the
first segment's (24,517, 7,155 and 4,941 violations), so the route
repeats on this machine at 12 threads. From the sixth pass the router
works on guide tiles, one at a time: those passes used one core (29
min of processor time in 23 min):

===========================  ==========  ==========
Pass                         Time        Violations
===========================  ==========  ==========
First                        42 min      24,517
Second                       57 min      7,155
Third                        47 min      4,941
Fourth                       36 min      413
Fifth                        13 min      17
Sixth (guide tiles)          23 min      15
Seventh (guide tiles)        21 min      10
Eighth (guide tiles)         19 min      10
===========================  ==========  ==========

The passes are counted from one; the router's log counts them from zero
(its "5th guides tiles iteration" is the sixth pass here).

The router writes its markers every fifth pass of its own count. After
the sixth pass (``5_route_drc.rpt-5.rpt``, 14:45) 24 markers stood for
its 15 violations, most of them at nets with a non-default rule of double
spacing:

* ``hclk`` against ``ahb_hready`` and ``ahb_hwdata[2]`` on M5 at the
  south edge (x = 261.9 um, from y = 0). The pin placer packs the south
  ports of the central channel one track apart (M5 pins at 261.852,
  261.900 and 261.948 um), and the clock tree gives ``hclk``'s root net,
  the port's own, its double spacing rule (``CTS_NDR_0``, read from
  ``5_1_grt.odb``), so the route must leave the pin within very little
  room. The four scan inputs that left the south list (262b00a) changed
  the order of that packing; whether release 1.0's or run 44's top had
  ``hclk`` so placed was not looked up.
* ``clk_bank_0_0`` against ``VSS`` on M6 at y = 124.77 um, four times
  between x = 260.7 and 287.7 um, and ``clk_bank_1_0`` against ``VDD``
  on M4: bank clock trunk nets, whose rule is double spacing
  (``clock_trunk``, flow/scripts/top_clock_trunk.tcl), beside the power
  straps. Bank 0's trunk net changed when its own clock buffer went
  (262b00a).
* One postctl clock net (M4 and V4 beside x = 82.9 um), two pairs of
  signal nets in ``u_alloc`` (M2, M3) and nine re-check markers of one
  net beside x = 82.3 um, none with a rule of its own.

The ninth pass, the first on "stubborn" tiles, ran on all 12 threads
for 24 min and left 2 violations; the passes after it took seconds to a
minute each. The router's reports after the eleventh and the sixteenth
pass (``5_route_drc.rpt-10.rpt``, ``-15.rpt``) hold only the two ``hclk``
markers, on M5 at x = 261.86 and 261.91 um from y = 0: the trunk nets
beside the straps and the rest were cleared. The twentieth pass, the
last that the flow allows (``DETAILED_ROUTE_END_ITERATION = 20``), a
stubborn-tile pass of 51 s, cleared those two as well: the route ended
at 15:54 with **0 violations** (``Number of violations = 0``, an empty
``5_route_drc.rpt``) and 554,316 um of wire, after 4 h 46 min (4 h 51
min for the step). Its antenna check found no violation.

So the pins' packing does not stop the route, but its two markers stood
from at least the sixth pass to the nineteenth and cleared only in the
last allowed one: a pin one track from each
neighbour, on a net with a double spacing rule, leaves the router
almost no room. A free M5 track on each side of ``hclk``'s pin would
take that risk out (``clk``'s net, the project's own trunk, has no rule
at the port); it changes the top's placement, so it waits for a build of
the top that is not a release candidate. It is listed under Open in the
README.

The graph went on to the fill cells and the final stage of the top at
15:55.

The top's final stage (16:02) reported, on the flow's own timing with
the bank's late views, setup -9.58 ps and hold -2.22 ps (``6_report``):
the misses that the two closing rounds are there to repair. The graph's
flat sessions of the routed top (``build/own_checks/flat_routed``) then
timed both levels flat. ``scripts/clock_skew.py`` with the own check's
bounds (window 5% or 30 ps, banks within 15 ps of the top's mean, every
register 5 ps inside the window) was run outside the graph on the func tables of
that routed top, before any closing round and its clock trim, and
passed:

======  ==================  ==========================  ====================================
Corner  Top register mean   Banks from the top's mean   Farthest register from the mean
======  ==================  ==========================  ====================================
SS      466.2 ps            -6.0 to -2.4 ps             +31.7 ps (window 50 ps)
FF      300.0 ps            +4.3 to +6.6 ps             -26.0 ps (window 50 ps)
======  ==================  ==========================  ====================================

Release 1.0's top read bank 0 at +18.1 ps at SS behind its own clock
buffer, and one register 49.9 ps from the mean. These figures are not
yet the closed top's: the first closing round trims the bank branch and
the own check runs again on the closed top in the graph.

The first closing round on the routed top started at about 16:20. Its
clock trim timed the nine flavour pairs of the bank branch's head and
pair buffers on the flat sessions and kept the starting ones:

=====  =====  ===============  ===============  ===================================
Head   Pairs  Bank pins at SS  Bank pins at FF  Worst bank from the top's mean
=====  =====  ===============  ===============  ===================================
SL     SL     -13.7 ps         -4.4 ps          19.7 ps
SL     L      -4.9 ps          -1.4 ps          10.8 ps
SL     R      +11.9 ps         +6.1 ps          12.7 ps
L      SL     -8.9 ps          -3.0 ps          14.9 ps
L      L      +0.0 ps          +0.0 ps          6.6 ps (kept)
L      R      +17.1 ps         +7.6 ps          14.7 ps
R      SL     -0.6 ps          -0.6 ps          6.6 ps
R      L      +8.6 ps          +2.4 ps          9.0 ps
R      R      +26.1 ps         +10.1 ps         23.8 ps
=====  =====  ===============  ===============  ===================================

(``Bank branch trimmed to head L, pairs L: worst bank 6.6 ps from the
top's mean (6.6 ps before)``.) The round's repair then ended, on the
input's extraction and global-route estimates for its new nets, at setup
+23.72 ps and hold +5.30 ps over both corners (``ECO round end all``),
before its detailed route. The run was stopped at 16:31 during
that round, to land its records; its route, the second round, the ECO
top, both top-level sign-offs, the own checks, the scan shifts through
the top, the top's views and the hashes have not run. The top's routed
databases up to ``6_final.odb`` stay in the folder, so the graph goes on
from the flat sessions and the first round.

Run 48's third stretch
----------------------

The graph went on in the same folder at 16:47 UTC (``make -k signoff``
at f0a1832, from the stamps; ``/usr/bin/time`` around it). ORFS kept
the top's ``6_final``, so it started at the flat sessions of the routed
top, with the machine to itself apart from the runs named below.

The bank configurations' ``--release`` runs ran again in the same folder
from 17:56, on 2 threads each, beside the top's first closing round and
its route: their databases are the graph's, unchanged since their
stamps (the ECO bank's two round databases hash as before the stop).

=============  =====================  ===========  ==  ========================================
Configuration  Folder                 Time         -j  Verdict
=============  =====================  ===========  ==  ========================================
umq_bank       release_umq_bank       1 h 20 min   2   SIGNOFF PASS umq_bank: 29 passed
umq_bank_eco   release_umq_bank_eco   1 h 20 min   2   SIGNOFF PASS umq_bank_eco: 30 passed
=============  =====================  ===========  ==  ========================================

Lock check passing in both, record 18 of 18 and 19 of 19, frozen 7 of 7
in the ECO bank's; the same verdicts as the first pass.

The first closing round (variant ``eco_round``) kept head L and pairs L
(above), put 56 delay cells (HB4xp67) ahead of flat hold misses and near
misses, and ended its repair at setup +23.72 ps (SS) and hold +5.30 ps
(FF) on the input's extraction with global-route estimates for its 233
changed nets. It added 94 cells and resized 22. Its route took 56 min
in seven passes (2,218, 122, 75, 13, 11, 11 and 0 violations).

The second closing round (variant ``eco_close``) read the first's
extraction and its flat sessions. Its trim changed the head's flavour:

(``Bank branch trimmed to head R, pairs L: worst bank 6.6 ps from the
top's mean (9.1 ps before)``.) It put 31 delay cells ahead of flat hold
misses and near misses, added 305 cells in all and resized 2, and ended
its repair at setup +21.56 ps (SS) and hold +10.00 ps (FF), on the
first round's extraction with global-route estimates for 614 changed
nets.

Its route did not end clean. The first attempt (793 and 102 violations
after its first two passes, 28 min) stopped in its third pass with
DRT-1231 at ``u_select/key_held[412]$_DFF_P_/SI``; the round destroyed
the wires of that pin's net (``u_select/_0576_``) and routed again in the
same session, as it is written to. The second attempt ran 892, 216, 222,
113 and then 111 violations in every pass up to the last allowed
(``TOP_ECO_ROUTE_PASSES = 10``); from its fifth pass each pass took no
time at all (0 s of processor time), so the router no longer worked on
them. The round ends with no look at the router's count, so it wrote its
database, fill and GDS with the router's report
(``6_eco_route_drc.rpt``) listing 111 markers: 86 on M2, 20 on M3, 2 on
M4 and 3 on vias V2 to V4, 55 of them shorts, spread over the spine
between x = 78 and 442 um. The route took 71 min in all.

The markers were looked at outside the graph, beside it:

* In the DEF of the written database, the pair of nets named by the
  first short (``net10383`` and ``net13398``, on M2 at x = 344.84 to
  344.90 um, y = 122.35 um) has no shapes that touch: ``net10383``'s M2
  wire runs at y = 122.355 um and ``net13398``'s M2 at y = 122.463 um.
* The router's checker, run by itself in a fresh session on each
  round's written database (``drt::check_drc``, 3 threads, 17 min each),
  lists 722 markers on the first round's database, whose route ended with
  0 violations, and 721 on the second's. Both sets are of the same five
  kinds (end-of-line keep-out, spacing, corner spacing, end-of-line
  spacing, minimum width), with no short; sorted by place they are equal
  but for two markers that the second round's database lacks and one
  spacing marker on M1 at x = 183.51 um, y = 111.34 um that it adds. So
  the checker in a fresh session reads the two databases alike, and none
  of the 111 markers of the second attempt. Its own 722 markers on a
  database that its route left at 0 show that it does not judge kept
  wires the way the route does; sign-off's deck is the judge of the
  shapes.

So the 111 markers are the router's view in the session that had
stopped on DRT-1231 once, not shapes that the written database holds;
the same route code ended with 0 in the first round, and in every round
of the bank and the ECO bank in this run. That the round ends without
looking at the router's count is a weakness of the round (README,
Open): a route that ends with markers should stop the round or route
again in a session of its own. It is not changed here, since the release
is cut from the commit that built these databases.

The ECO top (``make eco-top``) was written from that database, and the
two top-level sign-offs ran in the graph side by side on 6 threads each
(recorded, about 1 h 46 min each, beside the two checker runs above and
the top's views):

=============  ====================================================  ==========  ==========
Configuration  Verdict                                               Setup (SS)  Hold (FF)
=============  ====================================================  ==========  ==========
umq            **SIGNOFF PASS umq: 29 passed** (lock passing)        +21.89 ps   +7.24 ps
umq_eco        **SIGNOFF PASS umq_eco: 30 passed** (lock, frozen)    +6.46 ps    +7.24 ps
=============  ====================================================  ==========  ==========

Not applicable: frozen (the top's), antenna, rebuilt, faults and record
(recorded runs). Sign-off's DRC (3 of 3), LVS (7 of 7) and routing (5 of
5) checks pass on the second round's database in both: sign-off finds
no short, open or spacing error where the router's report had listed
111. The top's figures: 5,221.5 um2 of cells, 554,181 um of wire, 273.43
mW (273.61 mW in the ECO revision), 30,394 timed endpoints.

Item 2 at the top: the second round's own end of repair read setup
+21.56 ps and hold +10.00 ps on the first round's extraction and
global-route estimates; sign-off reads +21.89 ps and +7.24 ps on the
routed result, gaps of 0.33 ps and 2.76 ps, both under 3 ps. The first
round's end (+23.72 ps, +5.30 ps) was judged by the second round's
flat sessions, not by sign-off.

The own checks on the closed top (``make -k own-checks top-scan-shift
scan-shift`` in the graph) all passed:

======================  ==================================================================
Check                   Result on run 48
======================  ==================================================================
flat timing             PASS: func setup +9.79 ps (SS), hold +5.03 ps (FF); shift hold +5.03 ps
clock arrival           PASS: banks +4.9 to +6.1 ps from the top's mean at SS, +8.7 to
                        +9.5 ps at FF; farthest register +30.7 ps (SS,
                        ``u_alloc/live_count[24]``), -34.5 ps (FF,
                        ``u_regs/flagged_snapshot[30]``), window 50 ps; hclk within 9.7 ps
IR sum                  PASS: VDD 0.420% + 1.686% = 2.106%, VSS 2.021% (at most 3%)
channels                PASS: 24 bank sides, 4.896 to 5.040 um
hold buffers            PASS: bank 3.46%, top 1.92% of cell area
SLVT                    PASS: top 20.53%, bank 20.55%
top scan shift          SCAN PASS: 5 chains, 39,917 flops, 20,158 cycles
bank scan shift         SCAN PASS: 4 chains, 4,225 flops, 2,178 cycles
======================  ==================================================================

Bank 0 has no clock buffer of its own: the closed top's netlist holds
no ``bank_clock_stage`` cell. So item 1's bounds hold on the closed top:
every bank within 15 ps of the top's mean at both corners, and the
farthest register 15.5 ps inside the window.

The hand-off step wrote the top's views (the LEF at 20:04, the slow,
typical and fast late and early views one after another until 21:45)
and then failed its first early view check: at SS, 22,302 of 26,334
clock-to-output points read, and the other 4,032 reported "no early
arc", the first at ``ahb_hrdata[31]``. Those outputs have an arc from
``clk`` and one from ``hclk`` in both views; the check asked the timer
for the paths to each port with ``-group_path_count 10`` but the
default of one path per endpoint, so only the earlier clock's arc came
back and the other clock's read as missing. The bank has one clock, so
its checks never met this. c91c2c6 asks for ten paths per endpoint
(``-endpoint_path_count 10``); the views were not written again. On the
views as written, the mended check passes at SS (26,334 of 26,334
clock-to-output points no later than flat, 5,220 hold points), TT and FF
(23,870 and 4,678 each), and it fails on the top's late fast view given
as its early one (1,207 points later than flat, least margin -221.5 ps;
0 of 4,678 hold points).

The graph ended at 22:22 (5 h 35 min for this stretch) with every step
at exit status 0 but the hand-off's (2). The ECO top's views were then
written outside the graph at c91c2c6, its three corners side by side
(21:54 - 22:29, the same make targets that the hand-off step runs one
after another), the hand-off stamp was set aside, and ``make -k
signoff`` ran again at 22:33 in the same folder: only the hand-off step
and the verdict were left, so it checked the top's and the ECO top's
views, found every view file up to date, wrote the hashes and gave the
verdict.

Item 3 inside the top: ``make top-hold-views
TOP_HOLD_RESULTS=build/flow/umq/results/asap7/umq/eco_close`` ran
outside the graph at c91c2c6 (22:27 - 22:42), on the closed top with the
bank's views of ``build/views``, and failed: ``HOLD_VIEWS FAIL 3743 pins
hold more optimistically on the views than flat``. Its tables of the
worst twenty pins at each corner are in ``runs/run48_top_hold_views.txt``.

=======  =========================  ==============================  ===============================
Corner   Bank pins timed            Outputs more optimistic         Inputs more optimistic
=======  =========================  ==============================  ===============================
SS       3,872 (80 untimed)         1,168 of 1,168, +23.7 to        498 of 2,784, up to +47.1 ps
                                    +149.2 ps
FF       3,872 (80 untimed)         1,168 of 1,168, +20.0 to        909 of 2,784, up to +45.6 ps
                                    +96.4 ps
=======  =========================  ==============================  ===============================

On the bank alone the same views passed (run 46, ``make
bank-hold-views``). ``make top-hold-views-fault`` then ran at FF with the
bank's late fast view given as the early one, and failed as it must
(23:03); against it, the early view moves the outputs' hold by -44.2 to
+11.2 ps (16.2 ps earlier on average) and the inputs' by -86.3 to -16.0
ps, so the session does read the early view, and the outputs' excess
over flat (for ``u_bank1/report_key[3]``: 141.0 ps on the early view,
165.1 ps on the late one, 44.7 ps flat) has another cause. It is not
traced, and is listed under Open in the README. The four
``scan_in`` pins of bank 0 head both worst-twenty lists with hold
misses of -386 to -257 ps in that session's flat timing too, while
sign-off's hold and the own flat timing check pass on the same database;
so that session constrains those four paths otherwise than they do. This
is not traced either.

Release 1.1's ``--release`` runs
--------------------------------

``signoff run --release`` of the two top configurations ran in the same
folder from 22:04, on 6 threads each, once the graph's top-level
sign-offs had recorded their figures in the folder's
``runs/signoff.csv`` (at c91c2c6 from 21:53, the same file as
committed); they ran beside the graph's own checks and hand-off, the ECO
top's views and the hold comparisons above. With the bank
configurations' second pass (above), all four ran on the databases
whose hashes ``make release-hashes`` wrote:

=============  ======================  ==========  ==  ==========================================
Configuration  Folder                  Time        -j  Verdict
=============  ======================  ==========  ==  ==========================================
umq_bank       release_umq_bank        1 h 20 min  2   SIGNOFF PASS umq_bank: 29 passed
umq_bank_eco   release_umq_bank_eco    1 h 20 min  2   SIGNOFF PASS umq_bank_eco: 30 passed
umq            release_umq             1 h 35 min  6   SIGNOFF PASS umq: 30 passed
umq_eco        release_umq_eco         1 h 34 min  6   SIGNOFF PASS umq_eco: 31 passed
=============  ======================  ==========  ==  ==========================================

Not applicable in the top's: frozen, antenna, rebuilt and faults; in
the ECO top's: antenna, rebuilt and faults (its frozen check against
the closed top passed, 8 of 8). Lock checks passed (2 of 2, 1 of 1), and
the record checks passed against the graph's figures (19 of 19 in
each).

================  ================================================================
Database          sha256 (``build/release/hashes.txt``)
================  ================================================================
bank              3f42c438ae2b241f0b0f63473789dfcd6727e12a5fa6cf30861497dd0633a359
ECO bank          b40f0d5fbe8dbf291da231a9bf5a6d30a08c2ce80fac44f3f0b3db462777396a
top               337216b8387436feff963ffeec951cc569229ce3205467ebcb2849da017cf544
ECO top           1e534f31e60e215b76c12dd71a069460eb8a1406b825c8a1d26a910457d63a9f
================  ================================================================

The bank's and the ECO bank's hashes are those written at the end of
their rounds before the first stop (the ECO bank's) and equal to run
46's at every stage (the bank's). Release 1.1 is tagged at c91c2c6.

What the release does not show: the four databases come from one clean
folder built in stretches at three commits, not from one uninterrupted
``make signoff`` of c91c2c6, and no second clean run has rebuilt them to
compare hashes; the router's report of the second closing round lists
111 markers that sign-off does not find; and the bank's views read hold
more optimistically than flat inside the top (above).
