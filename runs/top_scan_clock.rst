.. ==========================================================================
.. top_scan_clock.rst : scan inputs at bank 0 and the bank clock trim
.. ==========================================================================

=====================================================
Run 46: scan inputs at bank 0 and the bank clock trim
=====================================================

Cause
=====

Release 1.0's top met setup from ``scan_in[0]`` to ``scan_in[3]`` into
``u_bank0`` by a clock buffer at bank 0's clock pin (run 43). The paths
ran about 330 um, mostly on M2 and M3, from the test ports at the south
edge up the central channel and west along the spine to bank 0's scan
pins at the middle of its spine edge. The buffer put bank 0's registers
18.1 ps after the top's mean at SS, and one of them
(``u_bank0/u_rows/predecessor[147]``) 49.9 ps from the mean against the
50 ps window. The other banks stood 12.7 to 16.8 ps before the top's mean
at SS (runs 39 to 44), because the tree step leads the bank branch on
placement estimates and the routed top's leaves come out later than
estimated.

Fix
===

* ``scan_in[0]`` to ``scan_in[3]`` enter on the west edge in the top 4 um
  of the spine band (135.54 um to 139.54 um), about 70 um from bank 0's
  scan pins (``flow/scripts/top_pins.tcl``). The west streams keep the
  rest of the band, and ``scan_in[4]`` (the hclk chain) stays at the
  south edge.
* Bank 0's clock buffer is gone (``top_bank_clock_delay.tcl`` removed).
* The round's first edit (``flow/scripts/top_bank_clock_trim.tcl``) trims
  the bank branch as a whole: the head buffer ``clk_bank_0_0_buffer`` and
  the pair buffers ``clk_bank_1_*_buffer`` each take the SL, L or R
  flavour of BUFx16f_ASAP7_75t. A flavour keeps the footprint and the
  pins, so no cell moves. The edit times each of the nine pairs of
  flavours at both corners in the round's session, adds the change at
  the bank clock pins to the bank offsets that the flat sessions of the
  input measured, and keeps the pair with the smallest worst offset over
  both corners, if it gains at least 0.5 ps.
* The clock arrival check (``make clock-skew``) now holds each bank's
  register mean within 15 ps of the top's at every corner and every
  register at least 5 ps inside the window, where it held both to the
  50 ps window before.

Trial of the trim on the clock tree
===================================

The edit ran on run 46's clock tree database (``4_cts.odb``) with the
tree's placement estimates written to SPEF and read back per corner, and
with flat tables made up to put every bank 14 ps before the top at SS and
2 ps at FF. Its lines::

    Bank branch head SL pairs SL: bank pins  -16.5 ps at SS,   -5.5 ps at FF, worst bank  30.5 ps from the top
    Bank branch head L  pairs L : bank pins   +0.0 ps at SS,   +0.0 ps at FF, worst bank  14.0 ps from the top
    Bank branch head R  pairs L : bank pins   +8.3 ps at SS,   +2.6 ps at FF, worst bank   5.7 ps from the top
    Bank branch head R  pairs R : bank pins  +31.6 ps at SS,  +13.1 ps at FF, worst bank  17.6 ps from the top
    Bank branch trimmed to head R, pairs L: worst bank 5.7 ps from the top's mean (14.0 ps before)

The nine pairs span -16.5 ps to +31.6 ps at SS, in steps of 3.5 ps to
11.7 ps, and the FF change is about a third of the SS change. With the
resizer's placement estimates in place of a SPEF, a swap drops the nets'
parasitics, and the bank pins read 91 ps early after the trials. The
edit's own check, that the starting flavours time as before, fails on
that input as it must::

    [ERROR FLW-0978] bank pins time 227.7 ps at slow after the trial swaps, 318.7 ps before

Run 46 to the routed top
========================

Run 46 built both levels in a new build folder from the working tree of
commit 262b00a with the bank's closing round of 0ddd2de (12 threads for
the bank, 10 for the top). The bank's routed database has the same hash
as runs 26 and 44 (``8b182f7722c5da446519`` in the flow's log), and its
round read +10.05 ps and +4.49 ps on its input. At the start
of the bank's layout, ``make check-floorplan`` reads::

    PASS utilization_at_start 49.3% (45 to 55)

The top's stages, from its logs:

=====================  ==========================================================
Stage                  Result
=====================  ==========================================================
Pins                   ``scan_in[0..3]`` restricted to 135.54 to 139.54 um on
                       the left edge, the west streams to 109.94 to 135.54 um
Clock tree             lead: banks +48.9 ps late, register trunk delayed
                       51.3 ps by two stages, banks then -3.4 ps from the
                       top's mean; 567 hold buffers
Global route           0 overflow after 30 extra iterations (34.5 min, against
                       13.6 min in run 30; the last overflow of one track
                       stood at x = 433 um in the spine); repair with its
                       15 ps margin ended at setup +16.0 ps, hold +5.07 ps
                       with 167 more hold buffers
=====================  ==========================================================

.. image:: umq_run46_grt.png
   :alt: Run 46 at global route: the eight banks as abstracts, the spine's cells and the channel stem

The picture is written by ``flow/scripts/top_picture.tcl`` from run 46's
global-route database (``ODB`` set to ``5_1_grt.odb``, ``PICTURE`` to
this file): the spine's cells between the bank rows, the central channel
below it, and the banks as abstracts.

An OpenROAD session on run 46's global-route database (``5_1_grt.odb``
with its SDC, the banks' late views, and the global routes' estimates)
timed the scan inputs into bank 0 at SS (setup) and FF (hold)::

    Endpoint                   Setup SS   Hold FF
    u_bank0/scan_in[0]         +164.20    +40.48
    u_bank0/scan_in[1]         +198.76    +13.92
    u_bank0/scan_in[2]         +197.34    +28.37
    u_bank0/scan_in[3]         +206.61    +18.49

On ``scan_in[1]`` the input buffer (``input292``, BUFx2_ASAP7_75t_L)
drives 12.8 fF, and the wire from it to the bank pin takes 7.2 ps. Run
30, with the inputs at the south edge, read its worst setup at global
route on the same paths (+4.49 ps at ``u_bank0/scan_in[0]`` with the
repair's 15 ps margin), and the routed runs 39 to 42 missed by up to
35 ps there.

The same session measured each bank's register mean as its clock pin's
arrival plus the register mean that its late view notes (225.3 ps at SS,
146.9 ps at FF), against the mean of the top's 6,087 clk registers, in
ps:

=======  ======  ======  ======  ======  ======  ======  ======  ======
Corner   bank 0  bank 1  bank 2  bank 3  bank 4  bank 5  bank 6  bank 7
=======  ======  ======  ======  ======  ======  ======  ======  ======
SS       -8.6    -9.0    -11.8   -3.3    -8.8    -9.1    -11.2   -2.7
FF       +6.9    +6.6    +3.7    +11.5   +6.7    +6.5    +4.3    +12.0
=======  ======  ======  ======  ======  ======  ======  ======  ======

These rest on global-route estimates and on the views, not on flat timing
of the routed top, which decides the trim in the closing round. In runs
30 to 44 the tree step's placement estimates put the banks about 4 ps
before the top at SS, and flat timing of the routed top 12 to 17 ps.

Not run
=======

Run 46's detailed route of the top was still in its second pass when
this record was written (31,297 violations after the first pass, 21,025
at 40% of the second), so the routed top's flat sessions, the trim on
them, the closing rounds with the new round script, the clock arrival
check, the scan shift through the top and sign-off were not run. The
bank and top layouts of release 1.1 come from its clean run, not from
run 46.
