.. ==========================================================================
.. index.rst : table of flow runs
.. ==========================================================================

=========
Flow Runs
=========

Every run of the layout flow is listed below, at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner for hold, with 5% OCV, the
SRAMs' 10% derate and the specification's uncertainties. Slack before the
clock tree uses ideal clocks. Cell area excludes the SRAMs, taps and fill.
Runs that decided something have a record of their own.

===  =====  =============  ============  ========  ========  ==========  ========  =====  ========  =========================================================================
No.  Level  Commit         Stage         WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Area um2  Record
===  =====  =============  ============  ========  ========  ==========  ========  =====  ========  =========================================================================
1    bank   (RTL in work)  placement     -12.2     -180      -9.7 ideal  0 trial   --     --        first placement, FILTER_COUNTERS 128
2    bank   169c0bd        placement     -2.5      -8.3      -9.7 ideal  0 trial   --     3,916     bank_place.rst
3    bank   c465cc6        clock tree    --        --        met         --        --     --        bank_cts.rst (discarded: SRAM on a gated leaf)
4    bank   633dcc2        clock tree    +2.3      0         met (+8)    --        --     --        bank_cts.rst
5    bank   633dcc2        route (glb)   +1.4      0         met (+8)    0         --     4,441     bank_cts.rst
6    top    012a6fe        placement     +0.2      0         -2.3 ideal  n/a       --     4,624     top_place.rst
7    bank   633dcc2        route, GDS    -20.6     -1,072    -5.7 (14)   0         0      --        bank_route.rst
8    bank   633dcc2        sign-off      -20.6     -1,072    -4.1 (10)   --        0      4,441     bank_signoff.rst
9    bank   11fc40e        placement     +0.8      --        --          0 trial   --     --        bank_second_pass.rst
10   bank   bba466e        clock tree    +0.1      --        4,538 bufs  --        --     --        bank_second_pass.rst
11   bank   bba466e        route (glb)   --        --        stopped     --        --     --        bank_second_pass.rst (15 ps hold margin)
12   bank   cf3db56        route, GDS    -0.54     -0.54     -0.46 (1)   0         1      4,428     bank_second_pass.rst
13   top    8a66041        placement     +3.3      --        --          --        --     --        top_cts.rst (trial bank views)
14   top    8a66041        clock tree    --        --        -55.9       --        --     --        top_cts.rst (three trials, stopped)
15   bank   cf3db56        sign-off      -0.54     -0.54     +1.5        --        0      4,428     bank_second_pass.rst
16   bank   e3fef5c        route, GDS    +3.86     0         +3.03       0         0      4,218     bank_third_pass.rst
17   top    69feef0        clock tree    +1.1      --        2,730 bufs  --        --     --        top_cts.rst (own trunk, old placement)
18   top    307297f        route (glb)   -1.04     --        536 bufs    50,060    --     --        top_route.rst (stopped in overflow)
19   bank   c54fab3        ECO round     +6.69     0         --          0         0      --        bank_third_pass.rst (make bank-close)
20   bank   6fa3b07        route, GDS    +10.05    0         +4.49       0         0      4,221     bank_rebuild.rst (fresh machine)
21   bank   6fa3b07        sign-off      +9.95     0         +0.29       --        0      4,221     bank_rebuild.rst (make bank-close)
22   top    6fa3b07        route (glb)   --        --        --          0         --     --        top_route.rst (early bank views, trial route)
23   top    ba511b1        route (glb)   +4.49     --        +5.02       0         --     --        top_route.rst (detailed route lost with machine)
24   bank   ba511b1        ECO round     +10.13    --        +4.60       0         0      --        eco_bank.rst (traffic class; lost with machine)
25   bank   21a506d        route, GDS    +10.05    0         +3.42       0         0      4,221     bank_rebuild.rst (new machine, 40 min)
26   bank   21a506d        sign-off      +9.96     0         +0.29       --        0      4,221     bank_rebuild.rst (close, 6 ps hold margin)
27   top    21a506d        route (det)   --        --        --          0         9,759  --        top_route.rst (early views, two passes)
28   bank   21a506d        sign-off      -222      --        -0.08       --        0      4,239     eco_bank.rst (ECO; fails equiv, gatesim)
29   bank   0db73cf        ECO round     -101.6    --        +5.16       0         0      --        eco_bank.rst (proven cones, 3.48% cells)
30   top    3956fd2        route (det)   +16.43    --        +5.03       0         127    --        top_route.rst (stopped after pass 10)
31   top    33762cf        route, GDS    -61.1     -319      -4.05       0         0      5,180     top_route.rst (trunk at default width; sign-off)
32   bank   1087fc0        ECO, GDS      +5.72     0         +0.15       0         0      4,231     eco_bank.rst (class term at each lane; sign-off)
33   top    2b86fcd        ECO round     -208.4    -443      +1.93       0         0      5,192     top_route.rst (closing round; sign-off, HB repeaters)
34   top    fcf8af7        ECO round     +9.95     0         +2.08       0         --     --        top_route.rst (first closing round, no flat-hold edit; stopped in pass 2)
35   both   7cd2f8d        make signoff  --        --        --          --        --     --        top_route.rst (clean checkout; stopped in the bank's route)
36   top    778a810        ECO round     -25.6     -32.8     +3.85       0         0      5,196     top_route.rst (round again; sign-off)
37   top    778a810        ECO round     --        --        --          --        --     --        top_route.rst (second round, stopped in route)
38   top    778a810        ECO round     -34.9     -38.1     +9.73       0         0      5,228     top_route.rst (second round; sign-off)
39   top    a4af274        ECO round     -18.6     -34.2     met         0         0      --        top_route.rst (port, slew, near-miss edits)
40   top    a4af274        ECO round     --        --        --          --        --     --        top_route.rst (sizing; stopped before route)
41   top    2a496b9        ECO round     -57.3     -177.4    met         0         0      --        top_route.rst (wire split; reverted)
42   top    0077606        ECO round     -8.25     -12.8     met         0         0      --        top_route.rst (sizing only)
43   top    1d05308        ECO round     +6.74     0         +10.03      0         0      5,241     top_route.rst (bank 0 clock buffer; SIGNOFF PASS)
44   both   22fb4fb        make signoff  +13.24    0         +9.08       --        0      5,231     release.rst (clean checkout, 5 h 48 min; all PASS)
45   bank   38b0992        ECO round     +9.96     0         +0.29       --        0      --        round_parasitics.rst (round timed on routes; slack check only)
46   both   262b00a        top route     +16.0     0         +5.07       0         --     --        top_scan_clock.rst (west scan inputs; global route figures)
47   bank   e13d7d3        ECO round     +9.79     0         +5.92       --        0      --        round_parasitics.rst (flow SDC in the round; slack check only)
48   both   f0a1832        make signoff  +21.89    0         +7.24       0         0      5,221     release.rst (clean checkout; release 1.1 at c91c2c6; all four PASS)
49   bank   dff84c3        clock tree    -88.2     --        --          --        --     --        repaired_layout.rst (stopped at global route; rebuilding output)
50   bank   86c203b        route         --        --        --          --        1      --        repaired_layout.rst (stopped in detailed route with the machine)
51   both   00ab03d        make signoff  +18.03    0         +8.69       0         0      4,294     repaired_layout.rst (clean checkout, went on in a second session to 3495d7a; SIGNOFF PASS on all four; clock arrival and top hold views own checks fail)
52   top    d4f784f        ECO round     +20.25    0         +8.92       --        0      --        arrival_repair.rst (second round again on run 51's first-round result; flat clock arrival passes)
53   both   875b845        make signoff  --        --        --          --        --     --        arrival_repair.rst (clean checkout; stopped in the bank's detailed route)
54   both   b2cf378        make signoff  --        --        --          --        --     --        arrival_repair.rst (clean checkout; stopped in the bank's stages for 6e9aff8)
55   top    b2cf378        ECO round     -25.16    -61.68    +8.68       --        --     --        arrival_repair.rst (third round, one setup pass, on run 52's result with tabulated bank views; stopped in its route)
56   top    6e9aff8        ECO round     +20.02    0         +8.68       --        0      --        arrival_repair.rst (run 55 with three setup passes; flat +8.28 / +6.28, clock arrival and hold views pass)
57   both   6e9aff8        make signoff  -43.13    -115.14   --          --        --     --        arrival_repair.rst (clean checkout, started 03:20 UTC; global route figures; reached the top's detailed route)
===  =====  =============  ============  ========  ========  ==========  ========  =====  ========  =========================================================================

Run 1 used the RTL while its last changes were still being made, with 128
filter counters; its figures are kept only as the starting point of run 2.
Run 6 used bank views written from the placed bank of run 2, so its paths
into the banks are estimates until the routed bank's views exist.
Runs 9 to 15 were built from the RTL at commit 11fc40e (bank) and 01a2e23
(top). Runs 13 and 14 used trial bank views from the clock tree database of
run 10, with placement estimates. The DRC column of run 12 counts the
router's own violations; sign-off's deck passed on run 15, whose routing
check found the same short. Runs 16 to 19 use the same RTL; the WNS of
runs 16 and 19 is the flow's own, which ran without the setup uncertainty
at the SRAM clock pins until run 19 (bank_third_pass.rst). Run 18's WNS
is after the clock tree's repair, and its overflow is global route's first
pass.


Runs 34 and 35 are numbered after run 33 though they started before it.
Run 34 was the first closing round of the top; its WNS and hold are the
figures after its repair, on sign-off's extraction, before it was stopped.
Run 35 is ``make signoff`` from a clean checkout, stopped in the bank's
detailed route.

Runs 36 to 43 are the top's closing rounds on its routed database; each
row's commit holds the round's scripts as the run used them (run 36 ran
with the changes of 778a810 before they were committed). The DRC column
counts the round's router markers. WNS, TNS and hold are sign-off's, from
its slack check; for runs 39, 41 and 42 the sign-off run was stopped after
that check, which passed hold in both modes without a figure in its log,
so hold reads "met" and area is not given. Run 37 was stopped when the
reference-pin cause was found, run 40 when its setup repair had stopped
short of what sign-off would need.

Run 45 is the bank's closing round with the script of 38b0992, run in a
build folder of its own on the routed bank of run 46; its WNS and hold are
sign-off's slack check, the only check run. Run 46 built both levels from
the working tree of 262b00a with the bank's closing round of 0ddd2de; its
WNS and hold are the flow's own after the repair at global route, and its
detailed route had not ended when the record was written. Run 47 is the
bank's closing round of run 45 with the flow SDC read after the
parasitics (commit e13d7d3 with that change, committed after it), on a
copy of run 46's routed bank.

Run 48 is ``make signoff`` from a clean checkout for release 1.1: its
bank comes from 7044d4c's start, the rest from f0a1832 in the same
folder (release.rst), which went on three times from its stamps (from
06:17, 11:04 and 16:47 UTC), and its hand-off views from c91c2c6, whose
early view check reads both clocks' arcs. Its row gives the top's
sign-off (the ECO top: setup +6.46 ps, hold +7.24 ps); DRC 0 is
sign-off's deck, while the router's report of the second closing
round lists 111 markers that sign-off and a fresh check do not find
(release.rst). Overflow is the top's global route.

Runs 49 to 51 lay out the repaired RTL (``function_repair.rst``). Run 49's
WNS is the clock tree stage's on the bank's ``rebuilding`` output; run
50's DRC is the router's marker count in the pass that it was in when the
machine stopped. Run 51's row gives the top's sign-off (WNS, hold) with the
bank's cell area, and the top's global route; the other levels' figures
are in its record.

Run 52 is a trial of d4f784f's closing-round scripts: the second round on
run 51's first-round result, in a build folder of its own; its WNS and
hold are the round's own end figures on its parasitics, and its DRC the
router's last count. Runs 53 and 54, ``make signoff`` of 875b845 and
b2cf378, were stopped in the bank's stages. Runs 55 and 56 are trials of
the third round on run 52's result; their WNS and hold are the round's
end figures, with every kept wire extracted. Run 57 is ``make signoff``
of 6e9aff8 from a clean checkout; until it ends, its row gives the top's
global route stage on the tabulated bank views.
