.. ==========================================================================
.. top_cts.rst : first clock tree trials of the top
.. ==========================================================================

=============================
Run: top clock tree, trials
=============================

The top ``umq`` from the frozen RTL (commit 01a2e23) was placed on trial
bank views written from the bank's clock tree database of run 10, with
placement estimates (``make bank-views-trial``, run 13). The flow's setup
after placement repair was +3.3 ps with ideal clocks. The die is
528.498 um by 245.160 um (129,567 um2 against the outline goal of 132,200).

Spine cut
=========

Before the clock tree, ``make top-spine-cut`` counted the signal nets that
cross a north-south cut and the free horizontal tracks there, power shapes
and the banks' obstructions and straps taken out:

=======================================  ========  =========  ========
Cut                                      Nets      Tracks     Share
=======================================  ========  =========  ========
At the selector (x = 301.4 um)           1,009     2,404      42.0%
Busiest of a 10 um sweep (x = 270 um)    1,194     2,404      50%
=======================================  ========  =========  ========

The tracks are 568 on M2, 526 on M4 and 290 on M6 in the spine, and 510
on M6 in the band of each bank beside the cut. Demand stays well under the
80% that would call for the distributed selector, so the architecture is
unchanged.

Clock tree trials
=================

Three trials of the clock tree were run on the placed top and stopped
before routing. None gives a tree that the top can close on, so the top's
clock tree, routing and GDS stay open.

============================================  ==========================  ==================
Trial                                         Arrival at SS, ps           Hold at FF, ps
============================================  ==========================  ==================
Stock tree, banks and clock gates on one      ungated 556 to 694,         -55.9 after 8,128
macro tree                                    gated flops about 200 early  buffers (RSZ-0060)
Bank pins off the tree, joined afterwards     ungated 486 to 757,         -177.6 before
to a node within 80 um                        bank pins 259 to 495        repair
As above, 50 um between tree buffers          ungated 479 to 668,         -197.8 before
                                              bank pins 300 to 528        repair
============================================  ==========================  ==================

The causes, read from the clock paths of the worst hold endpoints:

* The tree builder puts the eight banks and the nineteen clock gates on one
  macro tree, and times that tree to the banks' insertion delay from their
  Liberty (217 ps to 276 ps at SS). The gated flops then come about 200 ps
  before the ungated ones, whose tree gets four delay buffers (145 ps) at
  its root to meet the banks.
* The ungated register tree alone spreads its 3,399 leaves over 190 ps to
  270 ps, since its H-tree spans the 528 um spine and long branches were
  buffered afterwards by the net repair (a 65 ps wire buffer and a 117 ps
  leaf on one path). The port registers at the west edge come last, so
  every port input misses hold against the reference register at the mean.
* Joined after the tree, the west banks find no early node within 80 um,
  since the tree's early levels stand at the die's centre.

The next trial builds the trunk itself: from the south pin up the central
channel to the spine's centre, then a balanced binary trunk east and west
along the spine with a tap every 33 um, the tree builder run only below the
taps (``-clk_nets``), and each bank's clock pin on a trunk node that leads
the taps by the bank's insertion delay.

Own clock structure, first trials
=================================

The trunk of the specification's sections 10.1 to 10.4 was built on the
same placed top (run 13's placement and trial views), after the review of
its design (design review, section 5, rows K3 and K4 applied; K1 and K2
change the placement and were not in it). Trial 1 repaired hold with the
platform's buffers, trial 2 with the HB delay cells freed. Both are run 17
in the run table.

The arrival report (``make top-clock-report``) gave, for trial 1:

=================================  ==================  ==================
Figure                             SS                  FF
=================================  ==================  ==================
Taps, before the lead              268.0 to 279.7 ps   --
Top registers, mean                469.6 ps            286.6 ps
Top registers, spread              426.0 to 486.5 ps   262.7 to 300.3 ps
Tap means (free branches)          460.8 to 484.5 ps   283.6 to 298.2 ps
Banks (pin plus view insertion)    +0.0 to +0.8 ps     +21.2 to +21.9 ps
                                   from the top        from the top
=================================  ==================  ==================

The tree builder left the taps' own branches about 120 ps below the taps
at SS, more than the 160 ps that the design first assumed once the clock
gates are counted, and the bank branch (224.5 ps at the pins plus 246.5 ps
inside) still led the top's registers by 77.1 ps. The lead step then put
three stages (75.7 ps) at the register trunk's head. Within a tap the free
branch spreads by up to 40 ps (tap 0: 429.7 ps to 470.5 ps), and the bank
view keeps 0.68 of its slow insertion at FF where the top's tree keeps
0.61, so the banks come 21 ps after the top at FF.

Hold repair found 2,490 endpoints, 2,212 of them scan inputs with small
misses (mean -6.4 ps) and 269 port registers of the ingress at -62 ps
(the port budget's reference register is clocked at the mean, and the
ingress registers 25 ps early, with 29 ps of derate on the insertion).

=====  ==========================  ===========  ====================
Trial  Hold cells                  Buffers      Share of cell area
=====  ==========================  ===========  ====================
1      BUFx2 and up                3,777        about 5.9%
2      HB delay cells freed        2,730 HB4    5.17% (278.6 of
                                                5,390.1 um2)
=====  ==========================  ===========  ====================

Setup after repair was +1.1 ps with scan_out[3] worst, the path that row
K1 of the review changes. The hold share stays above the 2% aimed at; the
scan inputs are the cause, as chain neighbours sit on different taps and
branches.
