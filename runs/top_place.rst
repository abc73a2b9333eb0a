.. ==========================================================================
.. top_place.rst : top level through detailed placement
.. ==========================================================================

=========================
Run: top placement
=========================

The top ``umq`` ran from RTL through detailed placement (run 6 of the run
table, commit 012a6fe) with the eight banks as abstracts. The bank's views
were written by ORFS ``generate_abstract`` from the bank's placed database of
run 1, one session a corner, from its constraints without the clock's
driving cell. They were not committed, and a placed bank's Liberty has no
clock tree (1.6 pF on ``clk`` and a 1.5 ns clock path), so every figure
here that crosses a bank pin is an estimate.

The die is 541.674 um by 253.260 um (2.14:1), larger than the plan's
465 um by 232 um, because the bank outline came out at about 129 um by
109 um against 110 um by 95 um. The spine is 25.10 um high, and every
channel between banks and to the die edge is 4.9 um to 5.0 um. Banks 0 to
3 stand above the spine in R0 and banks 4 to 7 below it in MX, on the
track grid.

The placed top had 29,689 standard cells (5,895 flops, 4,082 buffers,
4,624 um2), with 21.2% SLVT. The largest units were the post sequencer
(10,029 cells), the allocator (4,539), the result queue (3,620) and the
selector (3,604).

At the slow corner with ideal clocks, WNS was -104.4 ps (TNS -2,381 ps, 29
endpoints) before the placement repair and +0.2 ps after it (25 resized
cells, mostly Vt swaps). Hold at the fast corner was -2.3 ps on 188
endpoints, left for the clock tree stage. The worst paths were these.

* The answer key into the removal hash: ``u_select`` picks the winner's
  64-bit key and ``u_hash_remove`` hashes it in the same cycle, including
  the index multiply by 96. Registering the key before the hash would cut
  it.
* ``res_ready`` into ``post_ready``: from the east edge through the result
  queue's free places and the sequencer's room compare to the west edge,
  after a 500 ps input budget.

The power grid has M7 straps of 0.544 um at a 5.4 um pitch and M8 and M9
straps of 2.0 um at a 6.0 um pitch, joined to the banks' M6 pins by a macro
grid. With feed points standing for a bump array of 40 um per rail, an
OpenROAD drop estimate at the slow corner and 30 mW a bank read 1.53% on
VDD and 1.69% on VSS; this is an estimate of the flow, not the sign-off's
``ir`` check, which has not run.

What failed or stayed open in this run:

* The scan swap stopped at the top, because its keep pattern also matched
  the register unit's handshake synchronizers and an escaped name failed
  its check; ``scan_insert.tcl`` now takes ``SCAN_KEEP`` and matches
  exactly.
* The abstract's ``-bloat_occupied_layers`` obstructs all of M6 over each
  bank, so the top cannot yet use the band reserved for it.
* A trial global route still had overflow after 25 of 30 extra iterations
  at 62 minutes and was stopped, so no overflow figure exists.

The placed top is in ``runs/umq_place.png``.
