.. ==========================================================================
.. bank_route.rst : bank partition detailed route and GDS
.. ==========================================================================

=========================
Run: bank route and GDS
=========================

The bank's global-routed database of run 5 (commit 633dcc2) went through
detailed routing on 8 threads in 66 minutes, and then through fill, the
flow's final report and the GDS merge (run 7). The router's violations fell
from 11,659 after the first pass to 1,892, 1,454 and then 2, which took
about twenty more passes to clear:

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 203739 um.
    Total number of vias = 362752.

Most first-pass violations were end-of-line keep-outs and shorts on M2,
where 48% of the tracks are used; M6 carries 890 um of wire, all outside
the band kept for the top.

With parasitics extracted from the route, the flow's final report reads
setup WNS -20.6 ps and TNS -1,072 ps at the slow corner, against +1.4 ps at
global route, and 14 hold violations at the fast corner, the worst -5.7 ps
from an input register to a descriptor SRAM's data pin:

    clk period_min = 1020.64 fmax = 979.77
    hold violation count 14

These are the flow's figures, not the sign-off's. They call for a scripted
repair round on the routed database before sign-off, which was not run.

The finish step was run alone (``make bank-final-only``) on the routed
database, because by then the filter's RTL had changed in a way proved
equivalent (an enable gating its decode, for four-state simulation), and
the flow's make would otherwise have started again from synthesis. The
final netlist therefore comes from the RTL before that change, and the
synthesized netlist in the results folder from the RTL after it.
