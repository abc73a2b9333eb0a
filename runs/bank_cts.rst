.. ==========================================================================
.. bank_cts.rst : bank partition clock tree and global route
.. ==========================================================================

=========================
Run: bank clock tree
=========================

The clock tree stage takes the SRAM clock pins off the clock net before the
tree is built and hangs each on the nearest register leaf afterwards, with
clock wires estimated on M5, as the sign-off notes advise for ASAP7. The
constraints are then read again with the tree built, so that the port
budgets count from the mean clock arrival, and setup and hold are repaired
with a hold margin.

The first run (run 3, commit c465cc6) joined key SRAM 0 to the leaf nearest
its clock pin, which was the output of the staging row's clock gate:

    SRAM u_keystore/u_key_ram0/u_ram clock joined to leaf clknet_leaf_7_u_keystore\/stored_clock, 1.7 um away

That would have clocked the SRAM only when the gate was enabled, so the run
was discarded. The leaf is now taken only when buffers alone lead from it
back to the clk port (run 4, commit 633dcc2), and the SRAM joined an
ungated leaf 2.5 um away. That run also lowered the hold margin from 12 ps
to 8 ps, which still covers the 4 to 6 ps by which flat timing reads a
bank's hold worse than the bank alone.

==============================  ==============  ==============
Figure                          Run 3           Run 4
==============================  ==============  ==============
Setup WNS after repair (SS)     --              +2.3 ps
Hold endpoints before repair    2,089           1,681
Hold buffers inserted           4,877           4,390
Hold WNS after repair (FF)      +12.0 ps        +8.0 ps
==============================  ==============  ==============

Most hold endpoints were the key SRAMs' data pins, whose 50 ps hold meets
flops a few microns away, and the scan inputs between neighbouring flops.
After global route (run 5) setup was repaired to +1.4 ps (11 buffers, 134
resized cells) and 205 more hold buffers were added; global route had no
overflow. In the global-routed database 2,607 instances carry the repair's
hold buffer names, 190.1 um2 or 4.3% of the 4,441 um2 of standard cells,
under the specification's 8%.
