.. ==========================================================================
.. top_route.rst : top placed on the routed bank's views, clock, route
.. ==========================================================================

=================================
Run: top on the final bank views
=================================

The top ``umq`` from the frozen RTL was placed again on the views of the
routed bank of run 16 (``make bank-views``), with the review's fixes to
the scan order and the placement margin and with chains ordered by clock
branch, and its own clock structure was built (run 18). Global routing
did not converge, so the top has no detailed route, GDS or sign-off run.

Placement and clock
===================

The scan chains change clock tap or branch 26, 15, 26 and 30 times
between neighbouring top flops (chains 0 to 3), against about 3,060 in all
with the location order. The arrival report gave:

=================================  ==================  ==================
Figure                             SS                  FF
=================================  ==================  ==================
Taps, before the lead              267.8 to 279.3 ps   --
Lead at the register trunk's head  one stage, 26.9 ps  --
Top registers, mean                426.1 ps            261.1 ps
Top registers, spread              379.3 to 441.6 ps   235.8 to 273.8 ps
Banks (pin plus the view's         +3.1 to +3.6 ps     +19.2 to +19.7 ps
middle insertion) from the top
=================================  ==================  ==================

Hold repair after the tree found 331 endpoints and inserted 536 HB4
cells, 54.7 um2 or 1.06% of the top's 5,158.1 um2 of cells, where the
first trial on the location order had needed 2,730 (5.17%). Setup after
the tree's repair was -1.04 ps, at the bank 0 end of ``scan_in[0]``
(about 330 um of wire from its pin); the repair at global route, with its
15 ps margin, did not get to run.

The lead takes the bank's insertion as the middle of the view's minimum and
maximum clock tree paths (161.4 ps and 253.0 ps at SS). With the SRAMs now
clocked two buffers above their leaves, the minimum is an SRAM pin, and
the middle lies 17.4 ps below the mean arrival at the bank's registers
that the view's session logs (224.6 ps). The banks' registers therefore
come about 21 ps after the top's at SS and 24 ps at FF, inside the own
arrival check's window of 50 ps but not centred. The lead should read the
registers' mean.

Global route
============

The global route stopped in overflow. With the platform's layer
adjustment of 0.25 the first pass left 50,060 gcell overflows, on the
horizontal layers (M2 28,730, M4 12,947, M6 5,929). Thirty extra
iterations did not clear them, and the router then started another thirty
after dropping the trunk's non-default rules on five nets, so the run was
stopped. With an adjustment of 0.10 the first pass still left 37,014.

The overflows lie in the spine, most in the 5 um next to each bank row:

===================  ===========
Rows (y, um)         Overflow
===================  ===========
105 to 110 (band)    608
110 to 115           19,188
115 to 120           5,598
120 to 125           4,691
125 to 130           2,717
130 to 135           25,192
===================  ===========

They run along the spine from x = 50 um to 450 um, in every bank column.
The nets in the worst gcell (capacity 24, demand 70, at 161.9 um,
133.4 um) are the repeater segments of the broadcast buses that run from
bank column to bank column (``remove_cs_index_a``, ``ins_cst_index_b``,
``remove_entry``, ``ins_desc``), which join a north and a south bank pin
in each column. The spine cut of run 13 counted 1,009 such nets against
2,404 free tracks at one cut, but the spine's own cells (36% of its area)
take much of M2 and M4 for their local wiring, and the bus segments bend
into the rows beside the pins. By this global route, the spine at 25 um does not carry both.

A probe with a taller spine (``TOP_SPINE_HEIGHT`` of 29.9 um, a die of
528.498 um by 250.020 um or 132,135 um2 within the outline goal) was
placed and given its clock tree in the same way, and global routing's
first pass left 32,803 overflows (M2 15,691, M4 9,452, M6 4,705), a third
fewer, with the spine rows still the worst and a new band of vertical
overflow along the central channel. The height alone does not clear it.

Open
====

* The top's route. The taller spine cut the first pass's overflow by a
  third. How much the banks' bands (568 free M6 tracks a bank) carry, and
  whether the broadcast buses can be moved onto them or given fewer
  repeater bends beside the pins, is still to be read from the congestion
  map.
* The lead's bank insertion, as above.
* Setup at the bank 0 end of ``scan_in[0]`` (-1.04 ps after the tree).

=========================================
Runs 22 and 23: spine and rows, and route
=========================================

Cause and fix
=============

Two changes to the floorplan cleared the overflow, both judged at global
route before any detailed routing.

* The spine takes what the outline allows. ``TOP_SPINE_HEIGHT`` of 29.4 um
  rounds up to a spine of 29.6 um in a die of 528.498 um by 249.48 um
  (131,850 um2, goal 132,200 um2), where run 18 had 25 um.
* Standard cell rows stand only where the clock has taps: the spine, the
  central channel below it and the south edge channel
  (``flow/scripts/top_floorplan.tcl`` cuts back 796 rows). The first
  placement of run 22 on the taller spine, with the routability-driven
  placer inflating cells by 61%, pushed a spine flop into a channel north
  of the spine, where the trunk stops with FLW-0898. Placement blockages
  there overlapped the tap cells (DPL-0033), so the rows are cut instead.

With both, the placer inflated cells by 24% and not 61%. Run 22 placed the
top on early views of the placed bank (``make bank-views-early``: an ideal
clock with the routed bank's mean register arrival, and one buffer at the
clock pin, since the placed bank's clock net reads 2 pF and 3 ns there).
Its trial global route (``scripts/grt_probe.tcl``, layer adjustment 0.25 as
the platform's, read by ``scripts/congestion_rows.py``) left 713 overflows
after five iterations on the placed database, all vertical: seven register
unit nets that the pattern route took straight up over a bank, where M7
under the top's straps has no capacity. After the clock tree, 28 further
iterations brought it to 0 (16.6 minutes).

Run 23 then built the top on the final views of the closed bank (run 21)
with ``make top-final``.

=====================  ==========================================================
Stage                  Result
=====================  ==========================================================
Placement              routability inflation 24%; 12.8 min of global placement
Clock tree             trunk 16 taps (15 with registers) and three channel taps;
                       lead: banks +47.6 ps late, register trunk delayed 51.0 ps
                       by two stages, banks then -4.3 ps from the top's mean;
                       323 hold endpoints, 559 hold buffers
Global route           0 overflow after 15 extra iterations (13.6 min); repair
                       with its 15 ps margin ended at setup +4.49 ps (worst
                       ``u_bank0/scan_in[0]``), hold +5.02 ps with 49 more
                       hold buffers
=====================  ==========================================================

The arrival report on the tree (``make top-clock-report``, placement
estimates) gave the following, in ps.

=====================================  ==============  ==============
Figure                                 SS              FF
=====================================  ==============  ==============
Top registers (6,306), mean            452.5           276.8
Top registers, spread                  404.2 to 468.0  249.7 to 289.5
Bank registers (pin plus the view's    -4.0 to -4.6    +9.7 to +10.3
register mean) from the top's mean
=====================================  ==============  ==============

Run 23's detailed route was still running when its machine was replaced,
and its database went with the build folder. The router's passes read
33,850 violations after the first, 9,144 after the second and 8,601 at 40%
of the third, about four hours in; the cause was not read before the
machine went, and is the first thing to read on the next route.

====================================================
Run 27: what held the detailed route back
====================================================

The early top was built again on this machine on the placed bank's views
(``make bank-views-early``), with the floorplan, clock and settings of run
23, to global route: 0 overflow after 13 extra iterations. Its detailed
route ran two passes with a report after each
(``DETAILED_ROUTE_ARGS='-droute_end_iter 2 -drc_report_iter_step 1'``):
34,877 violations after the first pass (33 minutes on 6 threads) and 9,759
after the second (about 40 minutes more). ``scripts/drc_classes.py`` read the second
report.

=======================================  ==========
Violations after the second pass         Count
=======================================  ==========
M3 shorts and spacing against VDD/VSS    4,172
M2 end-of-line keep-out and spacing      1,785
M4 end-of-line keep-out and spacing      1,144
other                                    2,658
in the spine's rows (y 110 to 140 um)    9,469
=======================================  ==========

Every short with a supply net lay at a rail under an M7 strap. The rail
stacks from M2 to M7 were as wide as the strap: seven cuts on V2, V3, V4
and V6, with plates of 0.5 um on M3 to M6 at every rail of the strap's
net. Under each strap no M3 or M5 wire could cross a row, which takes a
fifth of the spine's vertical tracks, and global routing, which counted
the plates as small blockages, planned wires through them. The detours
crowded M2 and M4 beside them.

The stacks are now one cut wide (``add_pdn_connect -max_columns 1`` in
``flow/scripts/top_pdn.tcl``). A plate is then one track wide. One cut a
layer puts some 86 ohm in series at each crossing, by the platform's via
resistance, which the top's static drop must show.

==============================================
Run 30: the top on the closed bank's views
==============================================

``make top-final`` (8 threads) built the top on the views of run 26 with
the one-cut rail stacks, from 15:11. Placement took 8 minutes (routability
inflation 8.4%), the clock tree 2 minutes, global route 9 minutes.

=====================  ==========================================================
Stage                  Result
=====================  ==========================================================
Clock tree             taps at 274.6 ps, bank pins 223.4 to 224.3 ps against the
                       views' insertion of 163.0 to 253.9 ps; channel stem
                       delayed 28.9 ps; 65 trunk buffers, 61 clock gates cloned;
                       326 hold endpoints, 555 hold buffers
Global route           0 overflow after 14 extra iterations; repair with its
                       15 ps margin ended at setup +16.43 ps (worst
                       ``u_bank7/ins_desc[28]``), hold +5.03 ps with 56 more
                       hold buffers
Detailed route         violations after each pass: 32,133, 8,656, 6,437, 1,018,
                       323, 206, 168, 146, 135, 127
=====================  ==========================================================

Against run 27 (seven-cut stacks, early views) the second pass left 8,656
violations where run 27 left 9,759, and the fourth 1,018. Passes 0 to 3
took 25 to 40 minutes each, the later ones about four.

The report after pass 5 (``5_route_drc.rpt-5.rpt``) holds 206 violations,
181 of them within 5 um of the spine's centre line, where the trunk runs.
162 name a trunk or bank clock net: 99 rectangles-only misses on M3 to M6
at the jogs and via landings of the double-width trunk wires, and 63
spacing misses. The router cleared about eight a pass from there on, so
the route was not going to end within this session, and it was left
running without a result. No GDS, sign-off run or own check on the
routed top came from it.

For the next run the trunk keeps the double spacing of its rule at the
default width (``flow/scripts/top_clock_trunk.tcl``), and the detailed
route stops after pass 20 (``DETAILED_ROUTE_END_ITERATION`` in the top's
configuration), leaving what is left to an ECO round on the routed
database. Neither has been run yet.

A trial global route with layer adjustments of 0.5 on M2 and 0.35 on M3
and M4, in place of 0.25, moved wiring onto M6 over the banks' bands (M6
31.5%, M7 6.0% of their resources, against 23.9% and 1.2%) and ended with
3 overflows there after 30 extra iterations (48 minutes). It was not
routed in detail.

Run 31 took run 30's global route and gave the trunk's 28 nets the new
rule (``scripts/top_trunk_rule.tcl``), then routed it in detail on 14
threads with the stop after pass 20. Violations after each pass: 30,100,
7,690, 5,652, 582, 27, against 32,133, 8,656, 6,437, 1,018, 323 in run 30,
so the double-width trunk was what held the later passes back. Passes 5
to 13 left 6, 5, 5, 2, 2, 2, 2, 2 and 0: the top's detailed route ended
with no violation after 14 passes in 107 minutes, with no antenna
violation found by the flow (the bank abstract carries no antenna
values). The flow's final report and GDS followed (``runs/umq_route.png``
shows the clock wires). That report reads setup -61.1 ps at SS, hold
-7.78 ps at FF and 32 slew misses. It reads the SPEF once for both
corners, so its hold figure is not sign-off's; the whole sign-off run of
the routed top, which judges both, has not run yet, and the setup loss
from +16.43 ps at global route is the next thing to read, path by path.

On the routed top of run 31 the own checks of channels (4.896 to 5.040 um,
24 bank sides, limit 10 um), hold share (611 buffers, 62.4 um2, 1.20%,
limit under 8%) and SLVT share (20.59%, limit 28%) pass.

The top scan shift (``make top-scan-shift``) on run 31's netlist fails:
Verilator will not build it, because the balance buffers that the clock
structure adds by ``insert_buffer`` carry the same names as nets
(``clk_balance12397`` and others, an instance and a net of one name). The
shift itself was not simulated. Either the buffers need names of their
own or the simulation must rename them.

The same clash stopped sign-off: its gate-level power and drop checks
read a netlist written from the database, and Yosys refused
``clk_balance12397`` as a cell beside a wire of that name. The clock
script now gives a stage and its net different stems (``_stage``,
``_net``; a trial ``insert_buffer`` on the bank's tree database gave
``clk_balance_stage6672`` beside ``clk_balance_net6672``). Run 31's final
database was renamed by ``scripts/top_stage_names.tcl``: 13 instances
(balance, trunk and bank delay stages) took the ``_stage`` stem, and the
database and netlist were written again, cells without signal pins left
out as the flow does. Nothing else differs in the netlist. On it the top
scan shift passes::

    SCAN PASS 5 chains, 39917 flops, 20158 cycles, SRAM chip enables off
    chain 0: 9968 flops (8 x 1056 bank and 1520 top flops), true, as stitched
    chain 4: 40 flops (40 top flops), true, as stitched
    simulation built in 398 s

The top's grid check also needs feed points: the top has no supply pins,
and the plan's power section places them on M9 under the chip's bump
array. ``scripts/bump_sources.py`` writes them to
``signoff/umq.bumps.toml`` from the routed top: each rail's bumps on a
50 um square grid, VSS offset by half a pitch in x and y, the array
centred on the die, and a 16 um pad feeding every strap of its rail
under it (55 bumps a rail, 135 VDD and 145 VSS feed points).

Sign-off of run 31
==================

``signoff run signoff/umq.toml -j 6 --record`` on the renamed database of
run 31 (both modes, 1 h 10 min, DRC 68 min of it) ended::

    SIGNOFF FAIL umq (not signed off): 26 passed; failed: slack, electrical, levels

=============  ===============================================================
Check          Finding
=============  ===============================================================
slack          setup -61.12 ps at SS in func, 10 of 15,020 endpoints (TNS
               -0.319 ns), worst ``u_select/answer_bank[0]`` to
               ``u_result/res_desc[21]``; hold -4.05 ps at FF in both modes
               from the input port ``ins_key[42]`` against its budget
               (2 and 3 endpoints)
electrical     6 pins over the 0.32 ns slew limit at SS, worst
               ``u_postctl/u_scan_gate/u_icg_tap_1/ENA`` at 0.358 ns (the
               post clock gate's enable and its clones' taps)
levels         the bank's run passes; the pending row ``umq:levels`` named no
               miss of its own and must go
=============  ===============================================================

DRC (0 judged markers on 265 of 1,325 windows, the command's draw), LVS,
routing, grid, the static drop, power (273.5 mW at the workload, 258.7 mW
of it in the banks at their own run's 32.33 mW), equivalence, RTL match,
gate simulation (22 runs), crossings, clocks and the constraint checks
pass. The worst drop is 1.69% (11.8 mV, VDD at ``u_bank7``) against the
top's 2.0%, and ``make ir-sum`` with the bank's run gives::

    IR_SUM PASS VDD 0.420% + 1.686% = 2.106%; VSS 0.421% + 1.600% = 2.021% (at most 3.0%)

The setup path shows its cause plainly: ``answer_bank[0]`` reaches the
result unit through four placement buffers, of which a BUFx2 drives
33.8 fF and ten loads at 0.227 ns slew, so that the following OAI22 takes
0.224 ns. The path was repaired on estimates before the route, and the
routed wires are longer. Mutants pass (90% of 30, 90% of 20), with five
survivors: 6 (a bank's descriptor read select inverted), 9 and 18 (the
post clock gate's test enable stuck at 0), 100 (bit 31 of the post
counter) and 102 (a staging condition in bank 4's key store). They need
better tests.

Own checks across the levels on run 31
======================================

Flat timing (``make flat-sessions``, four sta sessions of about 270 s each
with both netlists, the bank's SPEF under every bank and sign-off's
extraction of the top) gives::

    mode   corner  setup WNS    setup TNS   fail   hold WNS     hold TNS   fail
    func   slow       -61.12      -326.20     12      -4.71        -4.71      1
    func   fast       157.88         0.00      0     -22.84      -384.77     87
    shift  slow      1483.81         0.00      0      -4.71        -4.71      1
    shift  fast      1661.74         0.00      0     -22.84      -387.06     88

Setup agrees with sign-off. Hold does not: 88 endpoints fail at FF that
sign-off, timing the banks by their views, passes. All of them are top
registers fed from a bank register, such as ``u_select/desc_held[168]``
from ``u_bank3/u_report/report_desc[24]`` (-13.02 ps) and, worst, the
scan input of ``u_select/key_held[201]`` from ``u_bank7``'s last scan flop
(-22.84 ps, +17.9 ps at sign-off). The cause is the bank's timing view:
``write_timing_model`` gives each output one clock-to-output arc, from the
latest path. For ``scan_out[2]`` the fast view reads 212 ps at 1.44 fF,
while the bank alone at FF gives 198.4 ps (earliest) and 209.3 ps (latest)
at its pin with no derate, and in flat timing the output arrives 172.7 ps
after the bank's clock pin (early derate, the top's lighter load and its
sharper clock slew at the pin). Hold repair at the top, which reads the
views, therefore stops short on every path out of a bank. The 2,561
drivers that flat timing finds without parasitics are the clock tree's
dummy loads and unread AHB inputs, which drive nothing.

The clock arrival check now judges registers alone, as its definition
asks, and reports the SRAM clock pins apart, since each bank clocks its
SRAMs two buffers above the register leaves: they lead the register mean
by 54.5 to 62.1 ps at SS, which the first version of the check counted as
a miss. Registers (run 31)::

    func slow clk: 39879 registers and 32 SRAM clock pins, window 50.0 ps
      register mean 456.5 ps, earliest 437.7, latest 488.0, skew 50.3
      top 6079 sinks, mean 467.7 ps; banks -11.6 to -14.2 ps from the top's
    func fast clk: register mean 299.0 ps, skew 49.6; banks -0.4 to -2.7 ps
    CLOCK_SKEW PASS

``make clock-skew-fault`` (four delay stages ahead of ``u_bank3``'s clock
pin) still fails the check.

Surviving mutants of the top's draw
===================================

Of the five survivors of run 31's sign-off, three now fail the bench. 9
and 18 hold the post clock gate's test pin, or the top's whole
``test_enable``, at 0, which shows only with ``test_mode`` at 1. The
interface document now states what the ports show then (Gilding-UMQ
Interface, section 5.2), and the ``resets`` run ends with four isolated
posts in test mode, whose answers and cycles it checks. 102 (bank 4, lane
6, the source select of the key store) shows only when a row fills while
a rebuild steps through it before slot 6; the ``rebuild`` run now stages
six and seven keys in every bank at start delays 0 to 5. Each new check
passes on the RTL and fails on a hand copy with that mutant. A trial
``signoff run signoff/umq.toml --only lock,design,bench,mutants`` then
caught 29 of 30 and 19 of 20.

Two survive. ``signoff run signoff/umq.toml --only lock,design,bench,mutants
-j 3`` on the present RTL and bench caught 29 of 30 and 19 of 20 (mutants
check 841 s, bench check 124 s, the eleven runs 24.0 s together) and names them::

    survivor 6 (all): rtl/umq_descstore.sv:116: u_bank5.u_descstore.read_select inverted
    survivor 100 (control): rtl/umq_regs.sv:333: bit 31 of 'post_count + {31'd0, stat_post}'
      stuck at 0 in 'if (!core_reset_n) begin', in the logic of u_regs.post_count

Mutant 6 inverts the output of the select flop, which also feeds the
flop's own hold path (an XOR on its Q in sign-off's ``mutated.v``). The
select is then wrong in the cycle after a read and alternates while no
read follows. The report register, the only reader of the read data,
loads it two cycles after a read, when the select is right again, unless
the bank reads in two consecutive cycles. No test can show it, so
``make mutant-proof`` now proves it equivalent in two steps
(``tests/formal/read_select.sby``, SBY with ABC's PDR, registers starting
at zero as in sign-off's own proof):

* On the top, ``candidate_hit`` implies ``candidate_done``, and
  ``candidate_done`` never stands in two consecutive cycles in bank 5's
  scan (a checker bound into ``umq_scan``). The other seven banks, the
  register unit, ingress, hashes, allocator, selector and result queue,
  and bank 5's filters, key store, rows, rehash and descriptor store are
  cut to free values, so the result holds whatever they do.
* On the bank, a second descriptor store and report, bound beside the
  bank's own with the same connections, carry sign-off's mutation. With
  the candidate signals free under the two properties above as
  assumptions, every output of the second report (``scan_ending``
  among them) equals the bank's own in every cycle, so the mutated bank
  shows the same outputs as the original.

``make mutant-proof-fault`` runs the same proofs on two faults and passes
only when each fails on its own assertion: bit 0 of the post sequencer's
phase stuck at 0, so that it issues the next scan before the reports, and
the select stuck at 0. The proofs read, in the build folder::

    SBY [formal/environment] DONE (PASS, rc=0)
    SBY [formal/equivalence] DONE (PASS, rc=0)
    failed assertion umq.u_bank5.u_scan.u_candidate_check.done_apart ... step 19
    failed assertion umq_bank.u_descstore_shadow.same_report_desc ... step 5

The four proofs took the following times, with other runs on the machine.

========================  ==========================  ==========  =========
Proof                     Mutation                    Result      Time
========================  ==========================  ==========  =========
``environment``           none                        PASS        8 s
``equivalence``           select inverted (6)         PASS        4 s
``environment_fault``     sequencer phase bit stuck   FAIL        10 s
``equivalence_fault``     select stuck at 0           FAIL        8 s
========================  ==========================  ==========  =========

Mutant 100 is not equivalent and no test within the bench's time can
reach it. The counter rises by one a post and is cleared only by a core
reset, and the register interface has no preset, so the first difference
needs 2^31 posts since the last core reset. The bench simulates about
40,000 cycles a second (``capacity``: 105 us in 2.65 s), so that is some
15 hours. Depositing a count just below the wrap from the bench was tried
and dropped. Sign-off's bench rules forbid reaching inside ``dut``, and
the mutated top that sign-off builds is one flattened module with no
``u_regs`` scope: a probe writing ``dut.u_regs.post_count`` elaborates on
the RTL and fails on sign-off's ``mutated.v`` with "Can't find definition
of 'u_regs' in dotted scope", so every mutant build would fail. Mutant 100
stays an argued survivor, with no proof.

Sign-off's own proof leaves mutant 6 undecided within its minute on the
whole top, so ``mutants.csv`` still lists it as a survivor and the
figures of the bench are unchanged.

==========================  ====================================  ==========================
Survivor                    Before                                Now
==========================  ====================================  ==========================
6, read select inverted     argued, compared in simulation at     proved equivalent
                            91,129 uses                           (``make mutant-proof``)
100, post counter bit 31    argued                                argued, not reachable
Caught by the bench         29 of 30, 19 of 20                    29 of 30, 19 of 20
==========================  ====================================  ==========================

The top's proof covers bank 5, the bank of mutant 6, and the bank's proof
holds for any bank. Neither proof was run from any start other than
zeros.

Run 33: the top's closing round
===============================

``make top-eco-round`` ran ``flow/scripts/eco_round.tcl`` on run 31's
renamed database with sign-off's extraction at SS and FF, 12 threads. Its
edit (``flow/scripts/top_flat_hold.tcl``) put one HB4xp67 ahead of each of
the 88 endpoints that run 31's flat sessions list as hold misses. Then
``repair_design`` inserted 23 buffers on 44 nets, setup repair made two
flavour swaps and hold repair added 14 buffers::

    Before the round   worst slack max -61.12   min -8.94
    After repair       worst slack max   9.95   min  2.08
    ECO cells: 125 added, 0 removed, 3 resized, 1 moved
    ECO wires: 33108 kept, 134 destroyed, 259 nets to route

The detailed route stopped once at its third pass on a pin without access
point (DRT-1231, ``u_regs/flagged_snapshot[25]`` SI, beside a new delay
cell); the round destroyed that net's wire and routed again, 7,077 s in
all. Its passes went 2,970, 1,657, 1,640, 843, then 822 from the fifth to
the tenth, every one of them between a clock root net, which keeps the
tree builder's double spacing, and a rail or pin on M1 and M2 in the
spine. Sign-off's router check, which holds such nets to the LEF's
spacing, found no marker on the result.

``signoff run signoff/umq.toml -j 9 --record`` on the round's result (38
minutes) ended::

    SIGNOFF OPEN umq (not signed off): 27 passed; open: slack, electrical

Hold now passes in both modes at every corner, and DRC, LVS, routing,
static drop (1.69%), gate simulation (22 runs, the new test-mode posts
among them) and the rest pass. What remains came from the round itself.
With the HB delay cells freed for hold repair at the start of the round,
``repair_design``, which read no parasitics here (EST-0027) and used wire
load models, took HB1xp67 as its repeater on nine long wires: on
``scan_in[1]`` it drives 33.5 fF at 0.64 ns of slew. This gives setup
-208.4 ps at SS from ``scan_in[1]`` to ``u_bank0/scan_in[1]`` (6
endpoints), 21 slew pins and 5 capacitance pins. The round now frees the
delay cells only for its hold repair, and the flat-hold edit frees its
cell only for its own insertions. The round has not been run again.

=====================================  ==============  ==============
Figure                                 Run 31          Run 33
=====================================  ==============  ==============
Sign-off setup at SS (func)            -61.12 ps       -208.4 ps
Sign-off hold at FF                    -4.05 ps        met
Slew / capacitance pins at SS          6 / 0           21 / 5
Flat setup at SS                       -61.12 ps       -324.15 ps
Flat hold at FF                        -22.84 ps (88)  -0.28 ps (3)
Hold share (``make hold-share``)       1.20%           1.42%
SLVT share                             20.59%          20.52%
Clock arrival (``clock-skew``)         PASS            PASS
IR sum (``make ir-sum``)               2.11%           2.11%
Top scan shift                         PASS            PASS
=====================================  ==============  ==============

The three flat hold misses left (-0.28, -0.27 and -0.01 ps at
``u_select/key_held[368]``, ``[146]`` and ``[332]``, D pins) were not among
run 31's 88, so the edit gave them no delay cell; the round's hold repair,
which reads the views, saw them as met. The views of the closed top
(``make top-views``) and of the ECO top (``make eco-top``, then ``make
top-eco-views``) were written from run 33 and read back; their clk
register mean arrival is 451.9 ps at SS, 351.1 ps at TT and 293.4 ps at
FF. The ECO top's GDS merge first failed because its variant had no log
folder; ``eco-top`` now makes it. The ECO top's sign-off was not run.

Sign-off of the ECO top on run 33
=================================

``make eco-top`` copied the closed top's database and merged its GDS
around the ECO bank's layout; ``signoff run signoff/umq_eco.toml -j 12
--record`` (35 minutes) ended::

    SIGNOFF FAIL umq_eco (not signed off): 26 passed; failed: frozen, macros, slack, electrical

Slack (setup -208.9 ps, 7 endpoints) and electrical (21 slew and 5
capacitance pins) are the base top's, behind the same HB1xp67 repeaters.
The other two come from how the revision is built. The ECO top's database
is a byte copy of the closed base top, which its [frozen] table names as
the start, so the frozen check cannot run ("frozen.start is the final
layout itself"). The copy also holds the base bank's abstract, whose
``post_key[3:0]`` pins lack the wires that the ECO adds inside them, so
the macros check finds 4 differences from the ECO views' LEF. ``make
eco-top`` must write the top anew around the ECO bank's abstract (its
DEF read with that LEF), so that both checks see a database of its own.

Mutants passed at the bars, but with mutant 102 surviving: the ECO's tree
(``build/eco/tree``) had been made before the bench gained its rebuild
sweep, so its copy of the bench was the old one. ``make eco-tree`` makes
it anew from the working tree, as a fresh ``make signoff`` does.

Runs 34 and 35, stopped
=======================

Run 34 was the first closing round of run 31 (``make top-eco-round``, 6
threads, before flat timing had run). Its repair brought setup from
-61.12 ps to +9.95 ps and hold from -8.94 ps to +2.08 ps on sign-off's
extraction, with 23 buffers from ``repair_design``, 2 flavour swaps and
16 hold buffers. Its detailed route read 1,947 violations after the first
pass and 804 after the second, at about 45 minutes a pass on the
machine's shared cores. It was stopped in the third pass once flat timing
had shown the 88 hold misses out of the banks, so that run 33 could
carry both repairs through one route.

Run 35 was ``make signoff`` from a clean clone at 7cd2f8d, started first
in the session at 8 threads. By the time the bank reached its detailed
route, an estimate of the whole run (bank, views, top route, both
sign-off runs and the own checks) ran past the end of the session, so it
was stopped, after 58 minutes, to give its cores to the closure runs. It
produced no figure.

Run 36: the closing round again
===============================

``make top-eco-round`` ran again on run 31's database with sign-off's
extraction of run 31 (SS and FF), 12 threads, after three changes to the
round. The HB delay cells are freed for hold repair alone. The setup
margin is 20 ps and the hold margin 5 ps (run 33: 5 and 2), since flat
timing on run 33 read setup misses of up to 19 ps and hold misses of
0.3 ps where the views had met both. And before the detailed route the
clock root nets' non-default rule is taken off each kept wire
(``ECO_CLEAR_NDR``): run 33's router had held those wires, as read back,
to double spacing against the M1 and M2 rails, and worked ten passes on
822 markers that sign-off's deck does not see. The flat-hold edit read
run 31's and run 33's flat tables, 91 endpoints in all::

    Before the round   worst slack max -61.12   min -8.94
    After repair       worst slack max  11.22   min  5.07
    ECO cells: 152 added, 0 removed, 7 resized, 1 moved
    ECO wires: 33071 kept, 171 destroyed, 323 nets to route
    ECO nets whose kept wire loses its non-default rule: 226
    passes 1,551, 107, 87, 1, 1, 0; ECO detailed route took 1217 s in 1 attempts

``repair_design`` inserted 23 buffers on 44 nets (no delay cell among
them), setup repair made 7 flavour swaps and hold repair added 38
buffers. The round took 35 minutes, against about 2 hours for run 33.

``signoff run signoff/umq.toml -j 10 --record`` on it (38 minutes)::

    SIGNOFF OPEN umq (not signed off): 27 passed; open: slack, electrical

Setup misses by 25.6 ps at SS from ``scan_in[1]`` to ``u_bank0/scan_in[1]``
(3 endpoints, 32.8 ps in all); hold is +3.85 ps; one slew pin is over
(``place10863/A``, 0.3221 ns against 0.32). DRC, LVS, routing, static
drop, gate simulation and the rest pass. The round had read -15.97 ps
on the same path, for two reasons:

* The round read the input's written SDC, whose port budget for
  ``scan_in[1]`` counts from the reference pin that the flow chose from its
  own clock arrivals (``u_alloc/live_count[59]``). Sign-off measures the
  mean clock arrival on the layout it judges and chose
  ``u_result/buffer[48]``, 8 to 10 ps later. A session that reads the
  mode SDC after the parasitics (``ECO_MODE_SDC``) read -23.63 ps on run
  36, with both corners loaded.
* The 23 buffers from ``repair_design`` drive new nets, which the
  round's session times with wire load models (EST-0027), not with wires.

Own checks on run 36 (flow's extraction): flat timing fails, setup
-42.45 ps at SS on ``u_bank0/insert_key[52]`` SI (the same scan path, seen
flat) and hold -1.45 ps at FF on 12 ``u_select/key_held`` D pins, on paths from
the banks' ``report_key`` outputs, none of them among the 91 edited
endpoints; the views held these at 5 ps or more. Clock arrival passes
(register skew 50.0 ps at SS, banks -14.6 ps from the top's mean), the
channels are 4.896 to 5.040 um, the hold share is 1.45% at the top and
3.41% in the bank, SLVT 20.52% and 20.57%, and the IR sum 2.106% (VDD)
and 2.021% (VSS).

Run 37 was the second round (below) with the written SDC; it was stopped
in its detailed route once the reference-pin cause was found, so that run
38 could carry the mode SDC.

Run 38: the second closing round
================================

``make top-eco-close`` (variant ``eco_close``) ran on run 36's result with
sign-off's extraction of run 36, 12 threads. It read the mode SDC after
the parasitics (``ECO_MODE_SDC``), which put the worst setup at -23.63 ps
before the round, as sign-off reads it; the flat-hold edit put HB4xp67
ahead of run 36's 12 flat hold misses; the hold margin on the views was
10 ps::

    Before the round   worst slack max -23.63   min 3.85
    After repair       worst slack max   0.12   min 10.00
    ECO cells: 315 added, 0 removed, 15 resized, 1 moved
    ECO wires: 33046 kept, 348 destroyed, 663 nets to route
    passes 1,214, 91, 66, 2, 0; ECO detailed route took 1366 s in 1 attempts

``repair_design`` inserted 3 buffers, setup repair made 20 swaps and
stopped at +0.12 ps (RSZ-0062), and hold repair added 300 buffers.
``signoff run signoff/umq.toml -j 8 --record``::

    SIGNOFF OPEN umq (not signed off): 27 passed; open: slack, electrical

Setup misses by 34.9 ps at SS from ``scan_in[1]`` to ``u_bank0/scan_in[1]``
(2 endpoints), hold is met by 9.7 ps at FF, and ``place10863/A`` is still
at 0.3222 ns of slew. Both have one cause, found by reading the paths and
the cells' places on the layout:

* ``scan_in[1]``'s input buffer stood 137 um from its pad (``scan_in[0]``
  67 um, ``scan_in[3]`` 139 um, ``rst_n`` 129 um and ``test_mode`` 107 um;
  every other input's first cell within 30 um). The BUFx2 that the
  constraints give as the port's driver drove 26 fF, 86 to 107 ps before
  the first cell. The new buffers that repair put on the rest of the way
  drive new nets, which the round times with wire load models, so it read
  the path as met.
* ``repair_design`` times wires by the platform's resistance. On
  ``net10863`` (a BUFx5 driving 129 um to ``place10863``) that gives 136 ps
  of slew where the extracted wire gives 322 ps, so it saw nothing to
  mend, with any margin.

The round gained three edits for these (``flow/scripts/top_port_buffers.tcl``,
``top_slew_split.tcl``, and near misses in ``top_flat_hold.tcl``). Flat
timing of run 38 (flow's extraction) fails setup by 42.70 ps on the same
scan path and hold by 0.08 ps at ``u_select/key_held[433]`` and 0.03 ps at
``u_select/desc_held[167]``, which the views held at 10 ps; 99 hold
endpoints meet flat by under 5 ps. Clock arrival, channels, hold share
(2.05% at the top), SLVT (20.37%) pass.

Run 39: the round with the port, slew and near-miss edits
=========================================================

``make top-eco-round`` (variant ``eco_close``) ran on a copy of run 38's
result with sign-off's extraction of run 38 and run 38's flat tables, now
with margin lines, hold margin 10 ps on the views, 12 threads::

    Delay cells ahead of flat hold misses and near misses (under 5 ps): 99 (HB4xp67_ASAP7_75t_R)
    Buffers at input ports farther than 50 um from their loads: 5: rst_n (128.9 um),
      scan_in[0] (66.9 um), scan_in[1] (137.7 um), scan_in[3] (139.1 um), test_mode (107.5 um)
    Repeaters halfway on nets with slew over 290 ps: 3: net10196 (291.5 ps),
      net10863 (322.2 ps), net10867 (299.5 ps)
    After repair       worst slack max 6.88   min 10.02
    ECO cells: 111 added, 0 removed, 3 resized, 1 moved
    passes 749, 67, 46, ..., 3, 0; ECO detailed route took 1223 s in 1 attempts

Sign-off (``-j 8 --record``, electrical and slack read after 160 s):
electrical now passes at every corner and mode, so its pending row goes.
Setup misses by 18.6 ps at SS from ``scan_in[3]`` to ``u_bank0/scan_in[3]``
(3 endpoints: ``scan_in[3]`` -18.6, ``[1]`` -13.2, ``[0]`` -2.3 ps). The port
now drives 1.5 fF, but the wire from the port buffer to the next cell
(137 um, 28 fF) is 73 ps. Flat timing (flow's extraction): hold is met,
worst +4.99 ps at FF; setup fails only on the same scan paths (-15.11 ps
at ``u_bank0/insert_key[52]`` SI, -10.76 ps at ``u_keystore/stored[272]``
SI). Hold share 2.25% at the top, SLVT 20.31%, channels and clock arrival
pass.

Run 40 repeated the round on run 39 with sign-off's extraction of run 39.
Setup repair sized 25 cells and stopped at +0.53 ps (RSZ-0062) with the
wire from ``place12194`` to ``u_bank0/scan_in[0]`` (69.6 ps) as the delay;
its session reads the mean-arrival reference pin from both corners and
sits about 3 ps above sign-off (-15.71 ps against -18.58 ps on the same
database), so the result would have missed by about 2 ps. It was stopped
before its detailed route, and the round gained a fourth edit
(``flow/scripts/top_wire_split.tcl``): a repeater halfway along each wire
of over 40 ps on the worst path to an endpoint short of the setup margin.

Run 41: wires split on the late paths
=====================================

The round on run 39 with the fourth edit put BUFx4f_ASAP7_75t_R halfway on
five wires (``input294/A`` 72.9 ps, ``u_bank0/scan_in[3]`` 40.4 ps,
``input292/A`` 52.5 ps, ``u_bank0/scan_in[0]`` 69.6 ps and
``u_ingress/rebuffer12487/A`` 46.0 ps); its session, which times the new
nets without wires, read +21.28 ps after repair. Sign-off (slack and
electrical read, the run then stopped) found setup -57.3 ps from
``scan_in[1]`` to ``u_bank0/scan_in[1]`` (4 endpoints, 177 ps in all),
40 ps worse than run 39. On ``scan_in[1]`` the stage from the port buffer
to ``input292`` had taken 94 ps; split, it took 79 ps to the new repeater
and 56 ps from it. At 100 to 140 um these wires, which run on M2 and M3
(``port_net13710``: 134 um of M3), are not long enough for a repeater to
gain: the halved wire saves less than the added stage costs. The edit was
taken out again.

Run 42 is run 40 again (the round on run 39, sizing only, sign-off's
extraction of run 39), carried through its route as the closed top.

Run 42: sizing only
===================

The round on run 39 with sign-off's extraction of run 39 and no new edit
(the same inputs as the stopped run 40): ``repair_design`` inserted one
buffer, setup repair sized 25 cells (19 up, 6 flavour swaps) and stopped at
+0.53 ps (RSZ-0062), hold repair added none; its detailed route took
1,033 s and ended with no violation. Sign-off (``-j 7 --record``)::

    setup  -8.25 ps at SS, scan_in[1] to u_bank0/scan_in[1] (3 endpoints: -8.3, -3.2, -1.3 ps)
    electrical passes at every corner; hold met in both modes

The run was stopped after its gate simulation, to give the cores to run
43, so it wrote no figures.

Every cell on the three paths is now a BUFx6f to BUFx12f in SLVT; what is
left is the wire from the port buffers up to the spine (113 ps and 125 ps
on ``scan_in[1]`` and ``[3]``, 134 um of M3). Own checks on run 42: flat
timing passes in both modes at both corners (setup +2.79 ps at SS, hold
+5.05 ps at FF), clock arrival passes (register skew 50.6 ps at SS, banks
-15.0 ps from the top's mean), channels pass, hold share 2.25% at the
top, SLVT 20.31%. The ECO top built from it (``make eco-top``) read the
same setup miss (-8.66 ps) and passed frozen and macros before its run
was stopped for run 43.

Run 43: a clock buffer ahead of bank 0
======================================

The banks' registers came 12.7 to 15.0 ps before the top's mean clock
arrival at SS (run 39's flat sessions), where the plan asks for the mean,
and the three late paths all end on u_bank0. The round on run 42 (sign-off's
extraction of run 42, run 42's flat func tables) gained a first edit,
``flow/scripts/top_bank_clock_delay.tcl``: one BUFx4_ASAP7_75t_L ahead of
u_bank0's clk pin, made in the database (``insert_buffer`` refuses a
clock pin, RSZ-3017, and the tree's nets are dont_touch, so the mark is
lifted for the edit and set again on both nets)::

    Before the round   worst slack max  -5.39   min 10.03
    Buffers ahead of bank clock pins: 1: u_bank0 (BUFx4_ASAP7_75t_L after clk_bank_2_0_buffer)
    repair_timing: 0 iterations at +6.33 ps, one pin swap to +20.99 ps; no hold violation
    ECO cells: 1 added, 0 removed, 0 resized, 0 moved; 4 nets to route
    passes 37, ..., 0; ECO detailed route took 1242 s in 1 attempts

Sign-off (``-j 9 --record``; a first start was stopped after 98 s because
its slack check failed only on the pending rows, which no longer had a
miss under them)::

    setup +6.74 ps at SS (u_ingress/post_ready_q D), hold +10.03 ps at FF, both modes
    electrical passes at every corner
    u_bank0/scan_in[1], [3], [0], [2] at SS: +26.4, +31.5, +33.3, +55.0 ps

Own checks on run 43: flat timing passes (setup +9.96 ps at SS, hold
+5.05 ps at FF, both modes); channels, hold share (2.25%) and SLVT
(20.31%) pass; clock arrival passes, but bank 0's registers now come
18.1 ps after the top's mean at SS (+15.3 ps at FF), 32 ps later than
before, and one of them (``u_bank0/u_rows/predecessor[147]``) stands
49.9 ps from the mean against the 50 ps window. The round's session,
which reads the bank's clock pin from its timing view, saw about 12 ps;
the flat sessions, which drive the bank's own clock net from the new
buffer, read about 30 ps. A stronger cell at the pin would bring bank 0
nearer the mean with the same setup gain at sign-off.

The whole run (``signoff run signoff/umq.toml -j 9 --record``, 40
minutes, DRC on 265 of 1,325 windows) ended::

    SIGNOFF PASS umq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=5240.5 ... power_mw=273.48 setup_slack_ns=0.006743 hold_slack_ns=0.010032

The top scan shift (``make top-scan-shift``) passes on run 43's netlist,
5 chains and 39,917 flops. The top's views were written from run 43
(``make top-views``) and the ECO top's from its revision of run 43
(``make eco-top``, ``make top-eco-views``); both read back with VIEWS
CHECK PASS.

The ECO top built from run 43 (``make eco-top``) was signed off with
``signoff run signoff/umq_eco.toml -j 4 --record`` (93 minutes beside the
other runs; a first start was stopped after its slack check failed only on
the pending row, as for the base)::

    SIGNOFF PASS umq_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Frozen (8 items, against the closed top) and macros (against the ECO
bank's views) pass, and mutants pass with survivors 6 and 100 only: the
ECO tree was made anew (``make eco-tree``), so mutant 102 is caught again.
