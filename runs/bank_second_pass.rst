.. ==========================================================================
.. bank_second_pass.rst : bank from the current RTL, routed and signed off
.. ==========================================================================

===================================
Run: bank second pass and sign-off
===================================

The bank partition was built again from its RTL at commit 11fc40e, with
fixes at the causes that the first sign-off (run 8) named, and taken
through placement, clock tree, global and detailed route, GDS, its
hand-off views and a whole ``signoff run`` with ``--record`` (runs 9 to 15).

Causes and fixes
================

* Setup. The worst paths of run 8 all started at ``u_scan/use_staging``,
  one register whose select fanned out to the 512 lane bits of the compare
  column through a 96-load buffer tree, and ended at the descriptor write
  buffer, whose enable waited for the candidate read. Each compare lane now
  has its own copy of the select, kept through synthesis, and the write
  buffer loads on every write, since only ``buffer_valid`` needs to know
  that a write was held.
* VSS drop. The drop map of run 8 showed one VSS rail at y = 61.56 um that
  fed 18 um of cells from its west end, because the SRAM grid's halo of
  1.08 um equalled the rows' distance from the SRAM and took the rail's
  vias. The halo is now 1.0 um.
* Slew. The flow's repair works to 280 ps, inside the sign-off's 320 ps.
* Detailed route versus global route. Run 7 lost 22 ps of setup and up to
  14 ps of hold at the descriptor SRAM data pins in the detailed route. The
  repair at global route now works to a 15 ps setup margin, and the flow
  constraints add 15 ps of hold uncertainty at the four SRAM clock pins
  only. A first try with a 15 ps hold margin everywhere (run 11) had added
  1,586 buffers on top of the clock tree stage's 4,538 before it was
  stopped.

Results
=======

The flow's figures at each stage, slow corner for setup and fast for hold:

=====================  =====================  ==========================
Stage                  Setup                  Hold
=====================  =====================  ==========================
Placement (run 9)      +0.8 ps, ideal clocks  --
Clock tree (run 10)    +0.1 ps                4,538 hold buffers
Global route (run 12)  repaired to +15 ps     241 more, at the SRAM pins
Final report           -0.54 ps, 1 endpoint   -0.46 ps, 1 endpoint
=====================  =====================  ==========================

The detailed route ended its 64 iterations with one violation, an M4 short
between key SRAM 0 and a net beside its data pins:

    violation type: Short
        srcs: inst:u_keystore/u_key_ram0/u_ram net:u_keystore/u_key_ram0/net5529
        bbox = (35.3650, 30.8640) - (35.3740, 30.8880) on Layer M4

The sign-off run (run 15, figures in ``runs/signoff.csv``) against run 8:

========================  ==========================  ==========================
Item                      Run 8                       Run 15
========================  ==========================  ==========================
Setup, func, SS           -20.6 ps, 81 endpoints      -0.54 ps, 1 endpoint
Hold, FF, both modes      -4.1 ps, 10 endpoints       +1.5 ps
Slew                      up to 17 ps over, 44 pins   passes
Static drop, VDD and VSS  0.35% and 1.088%            0.43% and 0.41%
Bank mutants              63.3% and 80%               100% of 30, 90% of 20
Routing                   passes                      one M4 short
DRC, LVS, equivalence     pass                        pass
Power at the workload     32.4 mW                     32.4 mW
Cell area                 4,441 um2                   4,428 um2
========================  ==========================  ==========================

Its verdict was

    SIGNOFF FAIL umq_bank (not signed off): 24 passed; failed: routing, ir, slack, electrical, record

where ir, electrical, record and the two hold items failed only because
their pending rows still stood with nothing left under them. Those rows are
removed. The two real misses, the setup endpoint and the short, stand in
the pending list. Both belong to a repair round on the routed database,
which takes a full detailed route here: a trial on the routed database of
run 7 showed that the router reroutes every net after any change (468,731
violations at 30% of its first pass), so the round costs about an hour.

The rtl check rests 19 of 13,488 compare points on 20,000 random cycles,
all in the rebuild's hashed indices. The SRAMs are black boxes in LVS and
typical-only in timing, so those figures are estimates. The deck ran on 36
of the die's 143 windows.

Views
=====

``make bank-views`` wrote the hand-off views from this database into
``build/views``: the abstract (507 of 546 M6 tracks free in the band, as
in the layout), Liberty at slow, typical and fast, the resolved SDC, GDS,
netlist and SPEF. The band's free tracks are 30.9% of the bank's M6
tracks, short of the third that the specification asks for (section 9),
because the three strap pairs in the band block 13 tracks each.

Surviving mutants
=================

Two of the bank's twenty control mutants survive the bench, which drives
the bank only through the top:

* 103, a record's count not set to 8 when it is relinked (``umq_rows``).
  A record is relinked only when its row is freed before the post's scan.
  A record with a count below 8 points to the row that was filling when
  the post arrived, whose later slots hold entries inserted after the post.
  Only later posts, answered after this one, can remove those, so the row
  cannot empty first, and every relinked record already holds 8. The
  mutant would show only with removals out of post order, which the bank's
  own ports allow but the top never sends.
* 110, a key SRAM read when the record points to no row (``umq_scan``).
  The read returns data only to the compare lanes, which the walk mask
  holds off in that case, and the rebuild reads its row again after every
  scan before it uses the data. No output can differ.

These are arguments, not proofs; the bench has no run that observes
either.
