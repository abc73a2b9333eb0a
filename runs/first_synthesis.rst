.. ==========================================================================
.. first_synthesis.rst : cell counts of the first synthesis and the sizing
.. ==========================================================================

=============================
Run: first synthesis, sizing
=============================

The first synthesis of the bank in the flow (Yosys through ORFS, hierarchy
kept, FILTER_COUNTERS = 128) counted 31,247 cells, including the four
SRAMs. Its largest parts were these.

===============  ======
Module           Cells
===============  ======
u_rows           11,463
u_filter_cst     5,384
u_filter_cs      5,373
u_keystore       3,212
u_scan           3,097
u_descstore      1,042
===============  ======

A synthesis of the top with the banks as black boxes (Yosys and ABC,
slow-corner RVT cells, outside the flow) counted about 18,400 cells. The
block therefore came to about 8 x 31,200 + 18,400 = 268,000 cells, against
the 198,000 of the plan (23,000 a bank, 14,000 at the top).

FILTER_COUNTERS moves only the filters, and the accepted range is 96 to 192,
so the count nearest 198,000 is at 96. The next bank synthesis in the flow
(commit ed1058c, FILTER_COUNTERS = 96) counted 29,304 standard cells and the
four SRAMs, which puts the block near 253,000. The remaining excess over
the plan is in the row list (u_rows), whose doubly linked list, valid bits
and record queue the plan's estimate did not size. Both levels stay below
the specification's ceilings (46,000 a bank, 28,000 at the top).
