.. ==========================================================================
.. integration.rst : notes for placing Gilding-UMQ in the NIC
.. ==========================================================================

===============================
Gilding-UMQ Integration Notes
===============================

1 Block
=======

Gilding-UMQ is delivered as one hardened block ``umq`` with eight copies of
the hardened partition ``umq_bank`` inside. The NIC places two blocks, one
per port. The ports, registers and transfer rules are in the interface
document (Gilding-UMQ Interface), and the behaviour in the specification
(Gilding-UMQ Block Specification).

2 Clocks and resets
===================

clk runs at 1.0 GHz and hclk at 500 MHz, with no phase relation. Both must
run whenever either reset is released, because the control register reaches
the core through a handshake on both clocks.

The following sequence brings the block up.

1. Hold ``rst_n`` and ``ahb_hresetn`` low together for at least four hclk
   cycles with both clocks running.
2. Release ``ahb_hresetn`` on an hclk edge and ``rst_n`` at any time.
3. ``ins_ready`` and ``post_ready`` rise once the control register's reset
   value (both streams enabled) has reached the core, within about ten hclk
   cycles.

A core reset alone needs ``rst_n`` low for at least four clk cycles. It
drops every entry and every pending post, so the NIC must treat every post
without an answer as lost and repost it after the reset.

3 Stream timing
===============

The port budgets count from the mean clock arrival at the block's port
registers. The following table gives the time the block leaves to the NIC
in mode func.

=====================================  =========  =============
Ports                                  Direction  Budget
=====================================  =========  =============
ins_*                                  in         450 ps
post_*, res_ready                      in         500 ps
res_*, ins_ready, post_ready           out        550 ps
ahb_*                                  in, out    900 ps (hclk)
=====================================  =========  =============

Every port is timed with a BUFx2_ASAP7_75t_R driver and a 5 fF load. The
stream outputs come from flops, and ``ins_ready``, ``post_ready`` and
``res_valid`` change only on clk edges, also when ``rst_n`` falls.

4 Sequence numbers
==================

``ins_seq`` must rise by exactly one with every accepted insert. A break
sets ``STATUS.SEQ_ERROR`` and voids the oldest-first order. When
``STATUS.WINDOW_STALL`` or ``STATUS.INSERT_STALL`` is set, the NIC drains
the oldest entry with a post whose mask is all ones (and, in the ECO
revision, whose class is zero).

5 Physical
==========

The top is 528.498 um by 249.48 um in ASAP7, with the stream ports on the
west and east edges within the spine's height and AHB-Lite, clocks, resets
and test ports at the south edge. The scan inputs of the clk chains
(``scan_in[0]`` to ``scan_in[3]``) are the exception: they enter on the west
edge in the top 4 um of the spine band (135.54 um to 139.54 um), about
70 um from bank 0's scan pins, where those chains begin. Signals use M2 to M7, and the block's
supply straps are on M7 to M9. Static drop is budgeted as 2.0% in the top
and 1.0% in each bank, 3% together, at 3 mW per SRAM. The block has no
supply pins of its own: the chip's bumps feed its M9 straps. Drop was
judged with each rail's bumps on a 50 um square grid, the VSS grid offset
by 25 um in x and y, 16 um pads and the array centred on the block, so a
chip bump array at a coarser pitch needs its own drop analysis. The
figures of the current layout, and what is still open, are in the README
and the run records.

5.1 Views
---------

``make top-views`` writes the top's hand-off views into
``build/views_top`` from the closed top, in the same way as the bank's:
``umq.lef`` (abstract of the whole block), a late and an early timing view
at each corner (``umq_slow.lib`` and ``umq_slow_min.lib``, and the same
for ``typical`` and ``fast``, one session a corner, without the clock
ports' driving cell), ``umq.func.sdc`` and ``umq.shift.sdc`` (port budgets
resolved), ``umq.gds``, ``umq.v`` and ``umq.spef``. Each late view notes
the mean clock arrival at the block's registers, which the chip's clock
tree must allow for at the clk and hclk pins.

5.2 Setup and hold views
------------------------

The late view is written by ``write_timing_model``. It gives each output
one clock-to-output arc from the latest path, so hold timed on it reads
16 ps to 24 ps optimistic at the bank's outputs at FF against flat timing
of the bank alone, and up to about 40 ps across the levels. Hold must not
be timed on it. The early view gives each output its earliest clock-to-output
delay and each input the hold constraint of its shortest path to a
register. Both are tabulated against the slew at the clock pin, at the
slews that drivers from BUFx24_ASAP7_75t_R to a BUFx2_ASAP7_75t_R with
100 fF beside the pin give there, and the delays also against the output
load at the late view's points. The two views of a corner are read
together, the early one as the minimum library (in OpenSTA,
``read_liberty -max umq_fast.lib`` and ``read_liberty -min
umq_fast_min.lib``).

The following table gives the view that serves each check.

==================  ========================  =========================
Check               File                      Read as
==================  ========================  =========================
Setup, recovery     ``umq_CORNER.lib``        maximum (late) library
Hold                ``umq_CORNER_min.lib``    minimum (early) library
==================  ========================  =========================

The early delays are written without derates, because the reader derates
every delay arc. A reader does not derate a constraint, so the early hold
constraints already hold the block's own derates (5% each way, 10% on the
SRAMs), and they leave out the hold uncertainty, which the reader adds.
Wherever a view cannot follow flat timing exactly it errs on the early
side. The clock-to-output delays start at the first cells behind the clock
pin, so the wire to them is left out. The hold constraints count that wire
at its Elmore delay, leave out the wire from a data pin to its first cell,
and are the largest over data pin slews from a BUFx24_ASAP7_75t_R to a
BUFx2_ASAP7_75t_R with 10 fF. The early view gives a data pin no
capacitance and the clock pin its net's least capacitance, so that the
driver outside is no slower than in flat timing.

``make top-views`` reads each early view back at every point of its tables
against the flat figures of the session that wrote it, and ``make
top-hold-views TOP_HOLD_RESULTS=DIR`` compares hold at every bank pin of a
routed top, timed on the banks' views, with flat timing of the banks'
netlists and parasitics.

6 Bank partition
================

6.1 Views
---------

``make bank-views`` writes the hand-off views of the routed and closed
bank into ``build/views``. The late and the early timing view of a corner
are each written in a session of their own, from the functional
constraints without the clock port's driving cell, which
``write_timing_model`` would otherwise add to every arc. The top's flow
reads the late views only (``make bank-views-late``), so the early ones
are written beside the top's layout. They serve setup and hold as the top's do (section 5.2).
``make bank-views`` reads each early view back, and ``make
bank-hold-views`` compares hold at every pin of the bank alone, timed on
its views, with flat timing of its netlist and parasitics under the same
constraints.

===========================  ====================================================
File                         Contents
===========================  ====================================================
``umq_bank.lef``             abstract, 125.874 um by 104.94 um, M1 to M6
                             obstructed but for the pins and the M6 band
``umq_bank_slow.lib``,       late timing views at SS, TT and FF, supply pins
``_typical``, ``_fast``      as pg_pin groups, for setup
``umq_bank_slow_min.lib``,   early timing views at SS, TT and FF, read as the
``_typical_min``,            minimum library, for hold
``_fast_min``
``umq_bank.func.sdc``,       constraints of modes func and shift, port budgets
``umq_bank.shift.sdc``       resolved
``umq_bank.gds``             layout
``umq_bank.v``               netlist
``umq_bank.spef``            parasitics (ASAP7 has one set of extraction rules)
===========================  ====================================================

The abstract's check compares it with the layout. The M6 band from the
bank's spine edge to 38.88 um holds 607 tracks, of which 568 are free of
the bank's straps and open in the abstract, 34.6% of the bank's 1,640 M6
tracks. The top runs its east-west buses there.

6.2 Pins and budgets
--------------------

The 495 signal ports lie on the spine edge between the key SRAMs, on M3
and M5, and the supply pins are the bank's M6 straps.
clk sits at the middle of that span, with the four scan chains' inputs and
outputs beside it. Every bank port is registered on both sides, so a path
across a bank pin runs from a flop over the spine wire to a flop. Of the
970 ps that the setup uncertainty leaves, the top takes 500 ps (its clock
to output and up to about 175 um of buffered spine wire) and the bank 470
ps, counted from the bank's mean register arrival. Outputs are split the
same way. The scan ports take half the period each way.

6.3 Clock insertion
-------------------

The top's clock tree allows for the bank's insertion delay from clk to its
registers. The lead of the bank clock branch is sized from the mean
register arrival, which each timing view notes in a comment, and not from
the middle of the view's clock tree paths, whose minimum is an SRAM clock
pin. The views of the closed bank of run 51 give the following figures,
in ps (rising edge).

=========  ================  ================  ======================
Corner     Min tree path     Max tree path     Register mean arrival
=========  ================  ================  ======================
SS         153.4             259.4             224.1
TT         120.6             207.3             174.2
FF         102.4             178.4             146.3
=========  ================  ================  ======================

7 Revisions
===========

Two revisions are built from the same frozen RTL and scripts.

============  ==============================================  ===============================
Revision      Contents                                        Built by
============  ==============================================  ===============================
Base          the frozen RTL                                  ``make signoff``
Traffic       a post of class zero matches any class, and     ``make eco-bank``, on the
class (ECO)   another only entries of its own class (key      closed base bank's database,
              bits 3 to 0)                                    then ``make eco-views`` and
                                                              ``make eco-top``
============  ==============================================  ===============================

The ECO changes only the inside of the banks. The bank's ports, outline,
pins, clock tree and power grid stay as in the base, and the top's netlist
is unchanged, so the top's ECO revision differs from the base only in the
bank layout and views it holds. ``make eco-top`` reads the closed top's
DEF with the ECO bank's LEF into a database of its own and merges its GDS
around the ECO bank's layout. The ECO's netlist is a patch of the routed
base bank: the cones of the changed registers from a synthesis of the
patched RTL are copied into the database, four class flops join an
existing scan chain and clock leaf, and the class term enters each compare
lane as one gate at the lane's match net. Two ECO rounds repair timing and
route the changed nets, the second on the first's extraction. The cells it
adds or changes are counted against 2% of the bank's cells by
``make eco-count`` (0.32% in run 51). The ECO bank keeps the base's
outline, pins and clock insertion (its register mean arrival is within
0.1 ps of the base's at every corner). Its abstract differs only at
``post_key[3:0]``, which the base leaves unread and the ECO wires to the
class flops.

8 Test
======

In mode shift ``scan_en`` and ``test_mode`` are 1, both resets are
inactive, and both clocks run at 100 MHz. Chains 0 to 3 shift on clk and
chain 4 on hclk. The SRAM chip enables are off while ``scan_en`` is high.
The reset synchronizer's two flops are not on a chain.

9 Open items
============

``signoff/pending`` lists every sign-off item that is open, with its
figure and the run that measured it, and the README's status section
says what is closed. For integration:

* The scan inputs ``scan_in[0]`` to ``scan_in[3]`` stand on the west
  edge (section 5), and bank 0 has no clock buffer of its own.
* ``hclk``'s pin on M5 at the south edge stands one track from
  ``ahb_hready`` and ``ahb_hwdata[2]``, and the net has the clock tree's
  double spacing rule. The router of run 48 needed every pass that the
  flow allows to clear the two markers there; sign-off passes the
  result. A chip-level route into that pin has little room.
* The top's sign-off times the banks by their late views, and only the
  project's flat timing times both levels' netlists together. Before
  2db3027 that flat timing lost the wires of every net across a bank pin
  (releases 1.0 and 1.1 among the runs it served), and before c7fb3d6 the
  early views' clock-to-output figures were timed at the SDC's 10 fF at
  small loads, which made hold on the bank's early views read up to 37.5
  ps optimistic at its outputs inside run 51's top. With both mended,
  ``make top-hold-views`` on run 51's closed top finds one bank pin,
  ``u_bank1/rebuilding``, 0.32 ps more optimistic on the views than flat
  at SS, and none at FF (``signoff/pending``). Time hold across the
  block's boundary on the early views with that margin or more.
