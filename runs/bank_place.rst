.. ==========================================================================
.. bank_place.rst : bank partition through detailed placement
.. ==========================================================================

=========================
Run: bank placement
=========================

The bank partition ran from RTL through detailed placement (run 2 of the
run table, commit 169c0bd, RTL at ed1058c with FILTER_COUNTERS = 96), on 8
threads in about 16 minutes.

Three things decided the settings of this run.

* The stock flow repairs setup only after the clock tree. At placement the
  row table's 64-way reads were up to 130 ps short, so a setup repair now
  runs before legalization (``place_repair.tcl``). WNS went from -73.2 ps
  (TNS -36.1 ns, 898 endpoints) to -2.5 ps (TNS -8.3 ps, 7 endpoints).
* The Vt mix LVT RVT SLVT gave 35% SLVT cells, above the specification's
  28%; LVT and RVT alone were about 200 ps slower. ``vt_limit.tcl`` returns
  SLVT cells with more than 150 ps of setup slack to LVT (2,508 cells),
  which left 20.5%.
* With the functional case analysis on ``scan_en``, the resizer left the
  scan enable as one net of 4,223 loads and 37 ns of slew. The flow reads
  the functional constraints with ``scan_en`` and ``test_mode`` free
  (``umq_bank.flow.sdc``), so the enable gets a buffer tree and shift paths
  get hold repair; sign-off holds both inputs in each mode.

As the reference document Recommendations for fixing hold violations during
Pnr advises for memories with large hold times (Pre-CTS stage), room for
the SRAMs' hold buffers was planned before the tree: the compare column
between the key SRAMs, where their data pins open, has its placement
density capped at 55% by a partial blockage, and the clock tree stage
hangs the SRAM clock pins on the register tree so that the SRAMs are not
clocked ahead of the flops that feed them.

The die is 125.874 um by 104.94 um, larger than the plan's 110 um by 95 um,
because the bank has about 29,000 cells against the 23,000 planned; standard
cells fill 49.9% of the core outside the SRAMs at the start. The compare
column is at 34.8% under its 55% cap. A trial global route had no overflow
(M2 47.6%, M3 45.8%, M4 23.6%, M5 14.1%, M6 0.8%).

The remaining setup misses were all in the rebuild's key pick
(``u_scan/rehash_key``), which reads the 64-way valid-bit table and picks
the lowest pending slot in one cycle. Hold at the fast corner with ideal
clocks was -9.7 ps, at 416 key SRAM data pins (50 ps SRAM hold) and 38
input registers.

The project's floorplan check (``make check-floorplan``) passed on this
database: every SRAM in its corner and orientation with its pins toward the
centre, no cell in a keep-out, all 495 signal pins on the spine edge on M2
to M6, the M6 band over the south third, 4,218 scan flops on four chains
ending at their ports, and 16.7% SLVT in the earlier run 1.

The placed bank is in ``runs/umq_bank_place.png``.
