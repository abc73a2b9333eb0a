.. ==========================================================================
.. arrival_repair.rst : clock arrival, views and setup repair (runs 52 to 57)
.. ==========================================================================

==========================================
Clock Arrival, Bank Views and Setup Repair
==========================================

Run 51 (``repaired_layout.rst``) ended with SIGNOFF PASS at every level
and in both revisions, but two own checks failed on its closed top: the
banks' clock arrival against the top's mean, and the hold of the bank's
views inside the top. This record traces both and gives the fixes
(d4f784f and 875b845). Their trial on run 51's databases showed a third
cause, which run 51's late bank clock had hidden: the bank's late views
read setup too optimistically at the top's slews, and the closing rounds' setup
repair timed the nets it touched on their global routes (252795f,
b2cf378, 6e9aff8). Run 57 rebuilds everything from a clean checkout of
6e9aff8.

Clock arrival
=============

The bank offsets of the flat sessions, register means of each bank
against the top's, func mode, from the tables that each round read and
the final flat check (run 51):

=========================================  =================  ================
Tables                                     SS (ps)            FF (ps)
=========================================  =================  ================
First round's result (``flat_round``)      -2.8 to +9.2       +7.6 to +18.2
Second round's result (``flat_close``)     +4.8 to +26.2      +18.1 to +38.5
Closed top (``flat``)                      +5.0 to +26.4      +18.3 to +38.8
=========================================  =================  ================

The second round's trim chose SL for both pair buffers, and timed its
worst bank at 15.1 ps. Its result put banks 3 and 7 28 ps later than
before, banks 0, 1, 4 and 5 17 ps, and banks 2 and 6 7.5 ps, an uneven
change that a flavour swap of the pairs alone cannot give. The round's
log names the cause: ``ECO nets to route`` lists ``clk_bank_0_0``,
``clk_bank_1_0`` and ``clk_bank_1_1``. ``eco_round.tcl`` counted a net as
changed when any of its cells changed master, so the three nets whose
buffers the trim had swapped lost their wires and were routed again, from
the round's fresh global route and without the clock rule, which the
first round had taken off its kept wires. The wires, by layer, from the
databases:

==================  ====================================  =====================================
Net                 First round's result (um)             Second round's result (um)
==================  ====================================  =====================================
``clk_bank_0_0``    M2 3.7, M3 3.2, M4 229.5, M5 11.3,    M2 23.1, M3 18.9, M4 186.8, M5 43.4,
                    M6 28.6 (rule kept)                   M6 52.6
``clk_bank_1_0``    M2 3.1, M3 7.6, M4 126.5, M5 16.7,    M2 7.1, M3 9.8, M4 84.2, M5 4.1,
                    M6 1.3                                M6 39.6
``clk_bank_1_1``    M3 1.9, M4 131.1, M5 1.2              M2 1.2, M3 1.9, M4 54.1, M5 29.7,
                                                          M6 75.6
==================  ====================================  =====================================

The trim had timed its choice on the old wires' extraction, so its
prediction could not hold.

Fixes (d4f784f):

* ``eco_round.tcl`` compares each cell of a net by its shapes on routing
  and cut layers (``flavour_key``). ASAP7's flavours of a cell differ
  only in their implant layers, so a flavour swap no longer counts as a
  change, and the net keeps its wire and its extracted parasitics.
* ``top_bank_clock_trim.tcl`` times each of the branch's seven buffers
  (head, two pairs, four columns of two banks each) in each flavour
  alone, sums the changes over all 2,187 choices, and times the best
  choice whole, with the top's register mean. The banks' FF offsets
  spread by 10.6 ps over the bank pairs after the first round, which a
  change of the head and pairs alone cannot take out.

Run 52 is the second round again (``make top-eco-close``) with the
scripts of d4f784f on run 51's first-round result, its tables and bank
views, in a build folder of its own, 8 threads. From its log::

    Bank branch choice of 2187: worst bank 12.3 ps from the top's mean by the summed changes, 18.2 ps as routed
    Bank branch trimmed to clk_bank_0_0=SL, clk_bank_1_0=SL, clk_bank_1_1=L, clk_bank_2_0=SL,
      clk_bank_2_1=L, clk_bank_2_2=L, clk_bank_2_3=L: worst bank 12.3 ps from the top's mean (12.3 ps summed, 18.2 ps before)
    ECO parasitics: 2 changed nets from global routes, 0 without one, the rest extracted
    ECO wires: 32787 kept, 241 destroyed, 478 nets to route
    ECO detailed route took 1311 s in 1 attempts

No net of the branch is among the nets to route (run 51's second round
had 5 changed nets after its edits, three of them the branch). Flat
sessions of its result (func mode, run 51's closed bank) and
``scripts/clock_skew.py`` on them:

==================  ====================  ======================  =====================
Corner              Trim's timing (ps)    Flat, run 52 (ps)       Flat, run 51 (ps)
==================  ====================  ======================  =====================
SS, bank offsets    -8.6 to -2.1          -9.3 to -2.5            +5.0 to +26.4
FF, bank offsets    +7.5 to +12.3         +7.1 to +12.0           +18.3 to +38.8
FF, farthest reg.   --                    -36.3 ps                -57.4 ps
==================  ====================  ======================  =====================

``CLOCK_SKEW PASS func slow clk skew 58.7 ps, insertion 548.7 ps, banks
-9.3 ps from top; ... func fast clk skew 68.3 ps, insertion 374.6 ps,
banks +12.0 ps from top``. Shift mode was not timed on run 52, and run
52 had no third round; its database is a trial and is not signed off.

Hold of the bank's views inside the top
=======================================

On run 51's closed top, ``u_bank1/rebuilding`` read hold 0.32 ps more
optimistically on the bank's views than flat at SS (230.62 ps against
230.29 ps). Both paths, from ``report_checks`` in the two sessions:

* Flat: the bank's ``output343`` (BUFx2) drives the joined net, 184 ps
  of slew at its output and 253 ps at ``u_postctl/_16925_/D`` (OR4x1),
  which arrives at 675.06 ps; the OR4 takes 25.95 ps.
* Views: the early view's arc reaches the pin at 642.03 ps with 211 ps
  of slew, ``_16925_/D`` at 674.54 ps, 0.52 ps earlier than flat, but
  the OR4 then takes 26.81 ps.

The early view times each output with its load lumped at the pin, and
the top's wire puts its resistance between the pin and most of that
load, so the view's slew at the pin is too large, and the next gate
reads slower than flat timing.

Two trials, each by rewriting run 51's early views (SS and FF) and
timing ``make top-hold-views``'s view sessions on run 51's closed top
against its flat tables:

=============================================  ===============================================
Early view                                     Largest views less flat, SS and FF
=============================================  ===============================================
Run 51, as written                             +0.32 ps (``u_bank1/rebuilding``), -2.77 ps
Each transition row set to its least slew      +17.43 ps (``u_bank5/report_seq[12]``), +4.16
                                               ps; 7 pins fail
Delays less 1 ps                               -0.63 ps, -3.72 ps
Delays less 2 ps                               -1.58 ps, -3.80 ps
=============================================  ===============================================

With constant transition rows, OpenSTA's effective-load model reads the
view's output late, so that trial was dropped. 875b845 gives every early
output delay (clock to output and combinational) a guard of 2 ps in
``views_common.tcl``. With the same guard put on run 51's early views,
the check also passes on run 52's top: largest views less flat -1.55 ps
at SS (``u_bank1/rebuilding``) and -3.79 ps at FF. The early view's
read-back check fails only a view that reads later than its figures, so
the guard passes it. The guard has not yet been timed on views that
875b845 writes itself; run 53 does that.

Setup across the bank pins
==========================

Run 52's flat sessions also read setup: -22.31 ps at SS, 14 failing
endpoints, every one a bank register behind an input (``u_bank7/
insert_desc[47]`` the worst), where run 51's closed top met +4.73 ps. Run
51's banks stood 5 to 26 ps late at SS, which these paths gained; on time,
they fail. The second round had repaired them on the bank's late views,
which read them well above flat timing. From ``make top-hold-views``'s
sessions, with setup slack in place of hold (run 52's result, SS, each
bank input pin's worst path; flat with run 51's closed bank):

=============================================  ============  ============  ==============
Views                                          Views above   Largest       Views below
                                               flat (pins)   above (ps)    flat, least
=============================================  ============  ============  ==============
Run 51's late view (one setup constraint)      2,649         90.0          --
Tabulated on the early view's clock ladder     0             --            7.5 ps
Tabulated on eleven data steps (252795f)       0             --            9.1 ps
=============================================  ============  ============  ==============

The pins are the 2,704 timed bank input pins. The late view's setup constraints came from
``write_timing_model`` as one value each, timed behind the SDC's BUFx2
(14 ps at the pin at SS) and without derates, while 2,777 of the 2,784
bank data pins see over 40 ps at the top and 707 over 150 ps. The bank's
first cells at its inputs, hold buffers among them, are slower there:
``u_bank7/ins_desc[13]`` (238 ps at the pin) read +66.8 ps on the views
and -19.4 ps flat. 252795f drives every input with eleven steps and times
the latest arrival each may have under the bank SDC's derates, which a
reader does not put on a constraint, so each setup constraint becomes a
table against the data pin's slew (``ins_desc[13]`` rising: -0.82 ps at
14 ps, +27.74 ps at 87 ps, +77.18 ps at 236 ps). A late view corner now
takes about 11 minutes in place of 1.

On the tabulated views, 30 pins of run 52's top fail setup and 80 are
under 20 ps (flat: 14 and 32). The second round's own timing is a second
cause: it times the nets that its repairs make on their global routes,
and ended at +20.25 ps where its extracted result read -10.01 ps at
``u_bank7/ins_desc[47]`` on the old views. b2cf378 therefore lets the
third round, which reads the second's extraction, repair setup and hold
after its delay cells (margins 20 and 5 ps).

Setup repair in passes
======================

Run 55 is the third round of b2cf378 (``make top-eco-final``) on run 52's
result, its flat tables and run 51's bank views with the slow and fast
late views written again by 252795f, in the trial's build folder, 4
threads. Its setup repair took the views from -47.80 ps to +20.02 ps (79
endpoints; 6 buffers, 8 cells upsized, 49 flavour swaps), and the round's
end, with every kept wire extracted, read -25.16 ps (TNS -61.68 ps). The
resizer times the nets that a move touches on their global routes, and on
the top's long nets those estimates lie well below extraction, by SPEF
totals (run 52's extraction against the round's estimates):

==================  ========================  ========================
Net                 Estimated                 Extracted
==================  ========================  ========================
``net12885``        2.08 kohm, 15.12 fF       2.94 kohm, 16.33 fF
``slew_net12905``   1.53 kohm, 13.75 fF       2.93 kohm, 17.67 fF
``net10300``        3.41 kohm, 26.85 fF       4.04 kohm, 26.40 fF
==================  ========================  ========================

Since d4f784f a flavour swap keeps its wires, so the end reads them
extracted again. Before d4f784f the same nets went back to the router and
the end kept their estimates, which hid the loss until flat timing.
Run 55 was stopped in its detailed route.

6e9aff8 runs the setup repair in passes (three in the top's rounds), each
further pass reading the merged parasitics again. Run 56 is run 55 again
with 6e9aff8's scripts::

    ECO setup pass 2 starts at WNS -25.16 ps on the extraction of kept wires
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
    ECO setup pass 3 starts at WNS +18.83 ps on the extraction of kept wires
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    ECO round end slow  setup WNS   +20.02 ps TNS      0.00 ps  hold WNS   +19.23 ps TNS      0.00 ps
    ECO round end fast  setup WNS  +151.80 ps TNS      0.00 ps  hold WNS    +8.68 ps TNS      0.00 ps

The round routed 38 nets again (46 minutes at 4 threads beside run 57),
and its finish report, on the flow's extraction and the tabulated views,
reads -1.93 ps at ``u_bank3/ins_desc[36]``, where the resizer's estimates
had read +20.02 ps: its last repairs on long nets still came out slower.
The project's own checks on run 56's result, with run 51's closed bank
(flat) and, for the views, run 51's bank views given the tabulated late
views and the 2 ps early guard:

==========================================  ==========================================================
Check                                       Run 56
==========================================  ==========================================================
Flat timing, both modes                     PASS: setup +8.28 ps at SS (inside bank 7), +22.21 ps
                                            across bank pins (``u_bank3/insert_desc[36]``); hold
                                            +6.28 ps at FF
Clock arrival, both modes                   PASS: banks -9.0 ps (SS) to +12.1 ps (FF) from the top's
                                            mean
Hold across bank pins, views against flat   PASS: largest views less flat -1.55 ps (SS), -3.79 ps
                                            (FF)
==========================================  ==========================================================

The picture shows run 56's result with its clock wires alone (``make
top-picture``'s script on the trial's database): the bank branch runs up
the centre from the clock input, as on run 51's top.

.. image:: umq_run56_route.png
   :alt: Run 56's top, clock wires and banks as abstracts

Run 56's top descends from run 51's first round, made with the scripts of
3dddaa9, and its rounds read run 51's bank views, so it is a trial, not
a database to sign off. Sign-off itself was not run on it.

Runs 53, 54 and 57
==================

Run 53 was ``make signoff`` in a clean clone of 875b845, started at 01:43
UTC and stopped at 02:29 in the bank's detailed route, when run 52's flat
setup showed the cause above. Run 54, ``make signoff`` of b2cf378 from
02:54, was stopped at 03:19 in the bank's stages for 6e9aff8. Nothing of
either is kept.

Run 57 is ``make signoff`` in a clean clone of 6e9aff8, with ``build/``
linked to an empty folder, started at 03:20 UTC. It is the run whose
databases the README is to describe once it ends, and it goes on in its
folder at 6e9aff8 if a stop interrupts it. Its stages so far (UTC, from
the build folder's stamps and logs; CI and runs 55 and 56 ran beside it
until 04:55):

==========================================  ===============  ==========
Stage                                       Time             Length
==========================================  ===============  ==========
Bank from the RTL to GDS (14 threads)       03:20 - 04:21    61 min
Bank closing round                          04:21 - 04:51    30 min
Bank late views, three corners in turn      04:51 - 05:29    38 min
Top from the bank's views to global route   05:29 - 06:08    39 min
Top detailed route (12 threads)             from 06:08       --
Bank sign-off, recorded (-j 2)              04:51 - 06:30    1 h 39 min
==========================================  ===============  ==========

The graph's recorded bank sign-off ended **SIGNOFF PASS umq_bank: 27
passed** (setup +8.28 ps, hold +6.28 ps), with lock, frozen, antenna,
rebuilt, levels, faults and record not applicable in the clean folder.

The bank's closing round ended at setup +9.22 ps and hold +5.84 ps by its
own timing, as run 51's did, and the closed bank's database is run 51's
bit for bit (sha256 ``f40c5222...``); so is the slow late view that runs
55 and 56 read. The three corners of the late views ran one after
another, since the graph's other two steps held make's job slots: the
tabulated setup takes about 11 minutes a corner.

The top's global route stage ended at setup -43.13 ps (TNS -115.14 ps) on
the tabulated views, where run 51's read 0 on the single constraints: its
repair found 96 endpoints (run 51: 30), and the worst path runs through
``place9734`` (BUFx3), which drives 50.4 fF with 597 ps of slew at the
far end, into ``u_bank4/remove_entry[7]``. The closing rounds are to
repair that; run 56's third round went from -47.80 ps on these views.
