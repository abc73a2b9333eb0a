.. ==========================================================================
.. bank_third_pass.rst : bank with the wider band and fewer hold buffers
.. ==========================================================================

===============================
Run: bank third pass and close
===============================

The bank partition was built again from its frozen RTL (commit 11fc40e)
from the floorplan on, because two findings changed its abstract and its
hold repair, and taken through routing, GDS and one ECO round on the
routed database (run 16). Synthesis was not repeated.

Causes and fixes
================

* M6 band. The band of a third of the die's height held 546 M6 tracks at
  most, one short of a third of the bank's 1,640 even with no strap in it,
  and its three strap pairs at 10.8 um left 507 free. The band is now
  38.88 um high with its straps at 16.2 um: 607 tracks, 39 under the three
  strap pairs, 568 free (34.6%), counted by the abstract's check in the
  layout and in the LEF alike.
* Hold buffers. Run 15's 4,779 hold buffers were split by the class of the
  pins they feed (``flow/scripts/hold_classes.tcl``): SRAM data pins 34%,
  scan inputs 38%, other flops 11%, logic 8%, and 9% behind buffers already
  counted. The SRAM clock pins now join the tree two buffers above the
  nearest register leaf, and the platform's HB delay cells are free for
  hold repair (``flow/scripts/hold_cells.tcl``).
* SRAM setup uncertainty. The flow constraints gave the SRAM clock pins
  15 ps more hold uncertainty with a pin-level ``set_clock_uncertainty``,
  which replaces the clock's for both checks. The flow therefore timed the
  SRAM inputs with no setup uncertainty, which did not matter while the
  SRAMs were clocked at the leaves. Clocked earlier, 17 address paths came
  out short by up to 26 ps at sign-off where the flow read +3.86 ps. The
  flow constraints now give the pins the clock's 30 ps as well, and the
  ECO round (``make bank-close``) applied it to the routed database.

Results
=======

The flow's figures at each stage of run 16, slow corner for setup and
fast for hold:

=====================  ===========================  ================================
Stage                  Setup                        Hold
=====================  ===========================  ================================
Clock tree             repaired to +0.27 ps         1,284 HB4 cells (run 15: 4,538
                                                    BUFx2)
Global route           repaired to +15.3 ps         93 more (run 15: 241)
Detailed route         0 violations, 72 minutes     --
Final report           +3.86 ps (without the SRAM   +3.03 ps
                       pins' setup uncertainty)
=====================  ===========================  ================================

The hold buffers of the routed bank, split by the pins they feed:

==================  =============  =============
Class               Run 15         Run 16
==================  =============  =============
SRAM data pins      1,624          519
Scan inputs         1,835          530
Other flops         506            328
Logic and shared    814            0
All                 4,779          1,377
Area, um2           348.4          140.5
Share of cells      7.87%          3.33%
==================  =============  =============

The own hold-share check reads 3.33% on the closed bank (limit under 8%).
The cell area fell from 4,427.7 um2 to 4,218.0 um2.

Sign-off then found the 17 SRAM address paths described above. The ECO
round (run 19, ``make bank-close``) read the routed database with its own
SPEF, set the SRAM pins' setup uncertainty, and repaired setup with two
cells (one sized up, one Vt swap) on the paths from
``u_keystore/g_lane_source[6].use_staging``. It kept 30,979 wires and
routed 7 nets again. Its first two tries stopped in the router with
DRT-1231 on the scan enable pin of ``u_rows/successor[248]``, a flop the
round did not touch; with that pin's net routed again the third passed,
with 0 violations after 29 minutes on 8 threads. The flow's setup after
the round was +6.69 ps. The ECO round stage now routes such nets again by
itself when the router names them.

Sign-off
========

``make bank-views`` wrote the hand-off views from the closed bank into
``build/views``. The abstract's check counts 607 band tracks, 568 free in
the layout and in the LEF alike (34.6% of the bank's 1,640 M6 tracks). The
whole ``signoff run`` of the closed bank (run 19, figures in
``runs/signoff.csv``) ended

    SIGNOFF PASS umq_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==========================  ==========================
Item                        Run 15                      Run 19
==========================  ==========================  ==========================
Setup, func, SS             -0.54 ps, 1 endpoint        +6.69 ps
Hold, FF, both modes        +1.5 ps                     +2.84 ps
Static drop                 0.43% and 0.41%             0.42%
Routing                     one M4 short                passes
DRC, LVS, equivalence       pass                        pass
Bank mutants                100% of 30, 90% of 20       100% of 30, 90% of 20
Coverage, lines, branches   100%, 99.4%                 100%, 99.4%
Power at the workload       32.4 mW                     32.3 mW
Cell area                   4,428 um2                   4,218 um2
Hold buffers                7.87% of cell area          3.33% of cell area
Free M6 tracks in the band  507 (30.9%)                 568 (34.6%)
==========================  ==========================  ==========================

The scan shift simulation passed on the closed bank's netlist: 4 chains,
4,225 flops, 2,178 cycles. The SRAMs are black boxes in LVS and
typical-only in timing, so those figures are estimates, as before.
