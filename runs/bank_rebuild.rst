.. ==========================================================================
.. bank_rebuild.rst : bank rebuilt from the committed files
.. ==========================================================================

================================
Run: bank rebuilt and signed off
================================

The build folder was empty on a fresh machine, so the bank was built again
from the committed files with ``make bank-final`` (run 20, 8 threads) and
closed with ``make bank-close`` (run 21). Its RTL, floorplan and flow
settings are those of runs 16 and 19. The one difference is the flow
constraint that gives the SRAM clock pins the clock's 30 ps of setup
uncertainty (commit c54fab3), which run 16 lacked and run 19 added only in
its ECO round. Setup repair at every stage now sees the SRAM address paths
as sign-off does.

Results
=======

The stages took 95 minutes in all, 46 of them in detailed routing.

===================  ==========  ==========================================
Stage                Time        Result
===================  ==========  ==========================================
Synthesis            3 min       28,695 cells, as before
Floorplan, place     10 min      --
Clock tree           12 min      --
Global route         20 min      repaired with its 15 ps setup margin
Detailed route       46 min      0 violations
Final report         4 min       setup +10.05 ps (SS), hold +4.49 ps (FF)
ECO round (close)    25 min      no cell changed, one net routed again
                                 (``net5156``), 0 violations
===================  ==========  ==========================================

``signoff run signoff/umq_bank.toml --record`` on the closed bank ended
SIGNOFF PASS with 28 checks passed, against run 19 as follows.

=================================  ===============  ===============
Figure                             Run 19           Run 21
=================================  ===============  ===============
Setup slack, SS                    +6.69 ps         +9.95 ps
Hold slack, FF                     +2.84 ps         +0.29 ps
Cell area                          4,218.0 um2      4,220.7 um2
Power at the workload              32.33 mW         32.33 mW
Wire length                        202,209 um       202,265 um
=================================  ===============  ===============

The hold slack at sign-off is 0.29 ps, against the flow's +4.49 ps at the
fast corner. It passes, but leaves little for the 4 to 6 ps by which flat
timing found hold inside a block worse than the block alone.

The own checks on the closed bank: 1,405 hold buffers, 143.4 um2 or 3.40%
of the cell area (limit under 8%); SLVT 20.57% of cells (limit 28%); the
scan shift through its four chains (4,225 flops) passes; the abstract's
check finds 568 of the band's 607 M6 tracks free in the layout and in the
LEF.

The views written from it (``make bank-views``) note the mean clock
arrival at the bank's registers: 225.3 ps at SS, 175.1 ps at TT and
146.9 ps at FF.

=====================================================
Runs 25 and 26: the bank again, with a hold margin
=====================================================

The build folder was empty again on a new machine, so the bank was built
once more from the committed files (``make bank-final``, run 25, 8
threads) and closed (``make bank-close``, run 26). The one change is the
round's hold margin, now 6 ps (``BANK_ECO_HOLD_MARGIN``), since run 21
closed at +0.29 ps and flat timing has read hold inside a block 4 to 6 ps
worse than the block alone.

===================  ==========  ==========================================
Stage                Time        Result
===================  ==========  ==========================================
To GDS (run 25)      40.5 min    setup +10.05 ps, hold +3.42 ps (the final
                                 report, one SPEF read); 0 violations
ECO round (run 26)   17 min      hold +4.49 ps read with SPEF at each
                                 corner; 7 hold buffers on scan inputs took
                                 it to +6.15 ps; 15 nets routed, 0
                                 violations
===================  ==========  ==========================================

This machine took 40 minutes where run 20 took 95, on the same thread
count.

``signoff run signoff/umq_bank.toml --record`` on run 26 ended SIGNOFF
PASS with 28 checks passed: setup +9.96 ps, hold +0.29 ps, cell area
4,221.4 um2, power 32.33 mW. The hold figure did not move, because its
worst paths are the five input ports ``ins_desc[39]``, ``ins_key[22]`` and
three more, whose hold is judged against the port budget's reference
register, and the hold report lists no register-to-register path among its
worst. Those ports' hold belongs to the top, where flat timing reads it
through the top's own launch registers.
