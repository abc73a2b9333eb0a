# Gilding-UMQ

Gilding-UMQ is the unexpected-message matcher of an exascale NIC port. It
holds up to 4,096 message headers that arrived before their receive was
posted, in eight bank partitions of 512 entries around a spine of shared
logic, and answers each post with the oldest entry whose key matches outside
the post's ignore mask. Each bank screens posts with two counting Bloom
filters and scans its key SRAMs eight keys a cycle, oldest row first. The
block is built in ASAP7 for 1.0 GHz at the slow corner with
OpenROAD-flow-scripts and the project's own Tcl hooks: the top `umq` and
eight copies of the hardened partition `umq_bank`, 32 SRAM macros in all.

![Closed top of release 1.1 (run 48), clock wires and banks as abstracts](runs/umq_run48_route.png)

## Repaired RTL

Commit dff84c3, with the bank's output mended at 86c203b, repairs two
faults that releases 1.0 and 1.1 carry in both revisions
(`runs/function_repair.rst`):

* A stream of misses could hold a flagged answer back for as long as it
  lasted, while `res_ready` ran below one answer per cycle and a post was
  offered every cycle. `post_ready` is now low while a flagged answer
  waits for its place (specification 6.2, interface 2.3).
* After test mode, removing an entry whose staged key had been
  overwritten subtracted from filter counters that the key never counted,
  and a kept entry could then be missed. Each bank that holds a live entry
  now rebuilds its filters after test mode (specification 4.4, interface
  5.2).

Each repair has a case in the testbench that fails on the earlier RTL in
both revisions and passes on the repaired one, where every run of both
revisions passes. The function sign-off (bench, coverage, mutants) passes
on all four configurations at 14ed8f6 (`runs/function_repair.rst`).

The repaired RTL is signed off at the bank level only. Run 51, `make
signoff` from a clean checkout of 00ab03d (RTL of 86c203b), built the
bank and its closing round, and its recorded sign-off ended **SIGNOFF
PASS umq_bank: 27 passed** (setup +8.28 ps at SS, hold +6.28 ps at FF;
lock, frozen, antenna, rebuilt, levels, faults and record not
applicable in the clean folder). The traffic-class ECO on that bank ends
**SIGNOFF PASS umq_bank_eco: 28 passed** (setup +10.93 ps, hold +6.07
ps, 0.32% of the cells changed, no base cell moved), after cf32cda made
the ECO rounds keep a cell resized to its own width in place. The top
routed without a violation, but run 51 was stopped before its closing
rounds: the top, the ECO top, their sign-off runs, the own checks across
the levels and the hand-off views of the repaired RTL are open, and every
top-level figure below is of the RTL before the repair
(`runs/repaired_layout.rst`).

![Closed bank of the repaired RTL (run 51), M1 and M2 left out](runs/umq_bank_run51_route.png)

## Release 1.1

Release 1.1 is commit c91c2c6 (tag `release-1.1`). Its four databases
come from run 48 (`runs/release.rst`): `make signoff` in a clean clone
beside the working checkout, with `build/` linked to an empty folder,
started at 7044d4c (04:19 UTC) and went on from its stamps in the same
folder at f0a1832 (the two faults that stopped it mended) from 06:17,
11:04 and 16:47; its last step, the hand-off views, ran at c91c2c6
(22:33), whose early view check
reads both clocks' arcs of an output (`runs/release.rst`, "Run 48's
third stretch"). From f0a1832 to c91c2c6 only that check, `README.md`,
`runs/` and `runs/signoff.csv` change. So the databases were built by
one clean folder, but not by one uninterrupted `make signoff` of
c91c2c6. `signoff run --release` ran in that folder on exactly those
databases, after each level's part of the graph had ended:

| Configuration | Recorded sign-off in the graph | `--release` in the same folder |
|---|---|---|
| `umq_bank` | **SIGNOFF PASS umq_bank: 28 passed** (setup +9.79 ps, hold +5.92 ps) | **SIGNOFF PASS umq_bank: 29 passed** |
| `umq_bank_eco` | **SIGNOFF PASS umq_bank_eco: 29 passed** (setup +10.57 ps, hold +6.19 ps, 0.29% of cells changed) | **SIGNOFF PASS umq_bank_eco: 30 passed** |
| `umq` | **SIGNOFF PASS umq: 29 passed** (setup +21.89 ps, hold +7.24 ps) | **SIGNOFF PASS umq: 30 passed** |
| `umq_eco` | **SIGNOFF PASS umq_eco: 30 passed** (setup +6.46 ps, hold +7.24 ps) | **SIGNOFF PASS umq_eco: 31 passed** |

The lock check passes in every run, and the record check of each
`--release` run compares it with the figures that the graph recorded
(`runs/signoff.csv` at c91c2c6). The databases' hashes (`make
release-hashes`, `build/release/hashes.txt`):

| Database | sha256 |
|---|---|
| bank, `build/flow/umq_bank/results/asap7/umq_bank/eco_round/6_final.odb` | `3f42c438ae2b241f0b0f63473789dfcd6727e12a5fa6cf30861497dd0633a359` |
| ECO bank, `build/eco/flow/umq_bank/results/asap7/umq_bank/eco/6_final.odb` | `b40f0d5fbe8dbf291da231a9bf5a6d30a08c2ce80fac44f3f0b3db462777396a` |
| top, `build/flow/umq/results/asap7/umq/eco_close/6_final.odb` | `337216b8387436feff963ffeec951cc569229ce3205467ebcb2849da017cf544` |
| ECO top, `build/eco/flow/umq/results/asap7/umq/eco/6_final.odb` | `1e534f31e60e215b76c12dd71a069460eb8a1406b825c8a1d26a910457d63a9f` |

The graph's verdict passed (every step at exit status 0) once its
hand-off step ran at c91c2c6; at f0a1832 that step had failed on the
early view check's own fault (`runs/release.rst`).

The hand-off views of both levels and both revisions are written from
those databases (`build/views`, `build/views_top`, `build/eco/views`,
`build/eco/views_top`), each read back, and each corner's early view
passes its check against flat timing. The changes since release 1.0:

* Scan inputs: `scan_in[0]` to `scan_in[3]` enter on the west edge
  beside bank 0 (135.54 um to 139.54 um), where the clk chains begin, and
  bank 0 has no clock buffer of its own (no `bank_clock_stage` cell in
  the netlist). The closing rounds trim the whole bank branch by the
  flavour of its head and pair buffers. On the closed top (`make
  clock-skew`, run 48) the banks' register means stand +4.9 to +6.1 ps
  from the top's at SS and +8.7 to +9.5 ps at FF (bound 15 ps); the
  farthest register is +30.7 ps from the mean at SS and -34.5 ps at FF,
  15.5 ps inside the 50 ps window (bound 5 ps). The shift simulation
  through the top with the banks joined passes (`make top-scan-shift`,
  5 chains, 39,917 flops), as do sign-off's checks.
* The closing round times its repairs on the routes. On the same
  database its own end and sign-off differ by 0.33 ps (setup) and 2.76
  ps (hold) at the top, 0.37 ps and 0.005 ps on the ECO bank, and 0.26
  ps and 0.23 ps on the bank (run 47, whose sign-off figures the
  release's bank repeats) (`runs/round_parasitics.rst`).
* Each level's views have an early view at each corner beside the late
  one, for hold (`doc/integration.rst` section 5.2): on the bank alone,
  hold timed on the views is never more optimistic than flat hold at any
  pin (`make bank-hold-views`). Inside the routed top the same
  comparison fails (`make top-hold-views`, run 48): every bank output,
  and some inputs, read hold more optimistically on the bank's views
  than flat, by up to 149 ps at SS and 96 ps at FF (Open,
  `runs/run48_top_hold_views.txt`). The top's own early views pass their
  check against the timing that wrote them, at every corner.
* Mutant 6 of the top's draw is proved equivalent (`make
  mutant-proof`); mutant 100 stays an argued survivor (Open).
* The README's target table gives the partition utilization at the
  start: 49.3% against 50%.

## Release 1.0

Release 1.0 is commit 22fb4fb (tag `release-1.0`). `signoff run
--release` at that commit passes on all four configurations
(`runs/release.rst`):

| Configuration | Database | Verdict |
|---|---|---|
| `umq_bank` | run 26 | **SIGNOFF PASS umq_bank: 29 passed** |
| `umq_bank_eco` | run 32 | **SIGNOFF PASS umq_bank_eco: 30 passed** |
| `umq` | run 43 | **SIGNOFF PASS umq: 30 passed** |
| `umq_eco` | run 43's ECO revision | **SIGNOFF PASS umq_eco: 31 passed** |

The hand-off views of both levels and both revisions are written from
those databases (`make views`, `make top-views`, `make eco-views`, `make
top-eco-views`), and `doc/integration.rst` gives the pins, budgets, clock
insertion and the revisions' differences. Its top (run 43) cannot be
rebuilt bit for bit from its commit (Open, below). It carries bank 0's
own clock buffer and the scan inputs at the south edge, its views give
late arcs only, and its closing rounds timed their new nets with wire
load models (`runs/top_route.rst`); the flow has since changed on each
of these (release 1.1, above).

## Status

The RTL was last changed at dff84c3 and 86c203b, for the two faults
above; before them it had been frozen at 01a2e23. Later RTL changes need
a reason from a report, a review or a failing test. Releases 1.0 and 1.1,
and every layout figure below that does not name run 51, are of the RTL
before the repair.
The die outlines are 125.874 um by 104.94 um for the bank (13,209 um2) and
528.498 um by 249.48 um for the top (131,850 um2), within the
specification's outline goals. The figures below are from the runs named
beside them; the top's closing rounds and their sign-off runs are those of
commits 778a810 to 1d05308, run 45 is of 38b0992, run 46 of 262b00a,
and run 48 (release 1.1) of 7044d4c for the bank, f0a1832 for the rest
and c91c2c6 for its hand-off views (`runs/index.rst`).

Closed:

* The repaired RTL's bank (run 51, above): its recorded sign-off ends
  **SIGNOFF PASS umq_bank: 27 passed**, and the project's check scripts
  pass on the closed bank (hold buffers 3.40%, SLVT 20.09%, scan shift
  through 4 chains of 4,227 flops). The ECO bank on it ends **SIGNOFF
  PASS umq_bank_eco: 28 passed** (0.32% of cells changed).
* The function sign-off of the repaired RTL at 14ed8f6, all four
  configurations (`runs/function_repair.rst`).
* Release 1.1 (run 48, above): the bank, the ECO bank, the top and the
  ECO top built in one clean folder, each ending its recorded sign-off
  with SIGNOFF PASS, and `signoff run --release` passing on all four in
  the same folder. Its own checks on the closed
  top pass: flat timing across the hierarchy (setup +9.79 ps at SS, hold
  +5.03 ps at FF, both modes), clock arrival (banks +4.9 to +6.1 ps at
  SS and +8.7 to +9.5 ps at FF from the top's mean, farthest register
  34.5 ps from the mean), IR sum 2.106% (VDD), channels 4.896 to 5.040
  um, hold buffers 1.92% of the top's cell area, SLVT 20.53%, and the
  scan shift through the top with the banks joined (5 chains, 39,917
  flops) and through the bank (4 chains, 4,225 flops).
* The bank partition `umq_bank`, built from the committed files (`make
  bank-final`, then `make bank-close`, runs 25 and 26), ends its whole
  `signoff run` with **SIGNOFF PASS umq_bank: 28 passed** (setup +9.96 ps,
  hold +0.29 ps). `signoff run --release` on it ends **SIGNOFF PASS
  umq_bank: 29 passed** (record within 2%). Its views, with 568 free M6
  band tracks, are written from that database.
* The traffic-class ECO of the bank (run 32) puts the class term at each
  compare lane's match net, 64 cells in all, proven equal to the ECO's
  netlist. Its sign-off ends **SIGNOFF PASS umq_bank_eco: 29 passed**
  (setup +5.72 ps, hold +0.15 ps, 0.27% of the cells changed against 2%,
  no base cell moved), and `--release` ends **SIGNOFF PASS umq_bank_eco:
  30 passed**.
* The top `umq` is closed by ECO rounds on its routed database (runs 36
  to 43, `runs/top_route.rst`): run 43's sign-off reads setup +6.74 ps at
  SS and hold +10.03 ps at FF in both modes, and electrical passes at
  every corner. Its own checks on run 43 pass: flat timing across the
  hierarchy (setup +9.96 ps, hold +5.05 ps), clock arrival, channels, hold
  share 2.25% and SLVT 20.31%. Its whole sign-off run, recorded, ends
  **SIGNOFF PASS umq: 29 passed** (DRC, LVS, routing, static drop, power,
  gate simulation, equivalence, coverage and mutants among them).
* The top's ECO revision is written anew around the ECO bank's abstract
  (`make eco-top`, which reads the closed top's DEF with the ECO bank's
  LEF). Its whole sign-off run on run 43, recorded, ends **SIGNOFF PASS
  umq_eco: 30 passed** (frozen against the closed top, macros against the
  ECO bank's views, setup +6.74 ps, hold +10.03 ps; the mutant that
  survived in run 33's stale ECO tree is now caught).
* `signoff run --release` passes on all four configurations at commit
  22fb4fb (release 1.0, above).
* `make signoff` from a clean checkout of 22fb4fb (run 44) ended with
  exit status 0 in 5 h 48 min: SIGNOFF PASS on umq_bank (27), umq_bank_eco
  (28), umq (28; setup +13.24 ps, hold +9.08 ps) and umq_eco (29), lock
  and record not applicable in the clean folder, and every own check
  passing (`runs/release.rst`).
* The function sign-off passes at both levels; the top's mutants are
  caught at 96.7% and 95%. Of the two survivors, mutant 6 (bank 5's
  descriptor read select inverted) is proved equivalent by `make
  mutant-proof` (SBY with ABC's PDR, from a start of zeros), which fails
  on two faults (`make mutant-proof-fault`); mutant 100 is argued in
  `runs/top_route.rst`.
* The bank's early views (run 46's bank): hold timed on them is never
  more optimistic than flat hold of the bank alone at any pin, at SS, TT
  and FF (`make bank-hold-views`: views less flat -49.6 to -2.0 ps,
  against +15.1 to +29.6 ps at FF for the late view read as minimum),
  and each early view reads back at every table point (`make
  bank-views-min-check`), `runs/early_views.rst`.
* The closing round's own end figures on the bank, with the flow SDC read
  after the parasitics (run 47): setup +10.05 ps and hold +6.15 ps,
  against sign-off's +9.79 ps and +5.92 ps on the same database (gaps
  0.26 ps and 0.23 ps; slack check only). On the ECO bank (run 48) the
  second round ended its repair at +10.20 ps and +6.18 ps, and the whole
  recorded sign-off of that database read +10.57 ps and +6.19 ps (gaps
  0.37 ps and 0.005 ps). With the written SDC (run 45)
  hold read 5.86 ps above sign-off's (`runs/round_parasitics.rst`).

Open:

* Release 1.0's top (run 43) cannot be rebuilt bit for bit from its
  commit: it descends from run 31, whose clock tree was built while the
  trunk's rule was double width and then routed at the default width,
  and the committed trunk script builds the tree for the default width
  (taps 306.1 ps in place of 274.6 ps at SS). Run 44 builds that tree and
  closes the top anew from it (`runs/release.rst`), to a different
  database that is not the release's.

`signoff/pending` lists every open sign-off item with its figure. The
figures below come from the runs named beside them; `runs/index.rst`
gives each run's commit.

| Target (specification's) | Measured | Run |
|---|---|---|
| Unflagged post answered within 8 cycles | 7 cycles | function sign-off of all four configurations at 14ed8f6 (bench `workload`); run 26 before the repair |
| 1,000 inserts in 1,000 cycles while all banks scan | 1,000 | same runs |
| 1,000 unflagged posts in 1,000 cycles | 1,000 | same runs |
| A scan holds its bank at most 70 cycles | 70 | same runs |
| Coverage of lines and branches at least 90% | bank 100% and 99.4% (437 of 437, 177 of 178); ECO bank 100% and 99.4%; top 99.6% and 99.2% (936 of 940, 362 of 365); ECO top 99.6% and 99.2% | function sign-off at 14ed8f6 (`runs/function_repair.rst`) |
| Mutants caught: 85% of 30, 70% of 20 in control | bank and ECO bank 30 of 30 and 19 of 20 (survivor 104 argued, Open); top and ECO top 29 of 30 and 19 of 20 (survivor 6 proved equivalent on the base RTL by `make mutant-proof`, 100 argued) | function sign-off at 14ed8f6 (`runs/function_repair.rst`) |
| Outline goals: bank 13,210 um2, top 132,200 um2 | 13,209 um2; 131,850 um2 | run 26; run 30 |
| Partition utilization 50% at start | 49.3% of the bank's core outside its SRAMs, at its floorplan (`make check-floorplan`, which holds it to 45% to 55%) | run 46 |
| Setup and hold at SS and FF with parasitics, both modes | repaired RTL (run 51): bank setup +8.28 ps, hold +6.28 ps; ECO bank +10.93 ps, +6.07 ps. Release 1.1 (run 48): bank setup +9.79 ps, hold +5.92 ps; ECO bank +10.57 ps, +6.19 ps; top +21.89 ps, +7.24 ps; ECO top +6.46 ps, +7.24 ps. Release 1.0: bank +9.96 ps, +0.29 ps; ECO bank +5.72 ps, +0.15 ps; top +6.74 ps, +10.03 ps | run 51; run 48; runs 26, 32, 43 (sign-off) |
| Slew, capacitance, fanout, DRC, LVS, power grid | pass at both levels and in both revisions (electrical at every corner, DRC, LVS, routing, grid); repaired RTL: pass on the bank and the ECO bank | run 48 (sign-off); runs 26, 32, 43; run 51 |
| Static IR drop: bank 1.0%, top 2.0%, 3% together | bank 0.42% (run 51: 0.42%); top 1.69% (VDD), 1.60% (VSS), bumps at 50 um a rail; together 2.106% (VDD), 2.021% (VSS) (`make ir-sum`) | run 48 (runs 26, 36 before) |
| Power at the workload | bank 32.33 mW (run 51: 32.35 mW); top 273.43 mW, 258.67 mW of it in the banks (SRAMs from their Liberty) | run 48 (sign-off) |
| M6 band: a third of the bank's M6 tracks free | 568 of 1,640 (34.6%) | run 26 (`make bank-views`, LEF check) |
| SLVT at most 28% of cells | bank 20.55%; top 20.53%; repaired bank 20.09% | run 48 (`make slvt-share`); run 51 (its check script on the closed bank) |
| Hold buffers under 8% of cell area | bank 3.46% (1,431 buffers, 146.0 um2); top 1.92%; repaired bank 3.40% (1,429 buffers, 145.8 um2) | run 48 (`make hold-share`); run 51 (its check script on the closed bank) |
| Top global route without overflow | 0 (run 18: 50,060) | run 30 |
| Top detailed route without violation | 0 after the route and after the first closing round's route; the second round's router ended with 111 markers of its own, where sign-off's DRC, LVS and routing checks pass and a fresh check by the router finds none of them (Open) | run 48 (runs 36 to 44 before: 0) |
| Clock arrival: banks' registers against the top's mean (at most 15 ps, and every register 5 ps inside the window) | closed top: banks +4.9 to +6.1 ps (SS), +8.7 to +9.5 ps (FF); farthest register +30.7 ps (SS), -34.5 ps (FF) from the mean, window 50 ps: passes. Release 1.0: bank 0 +18.1 ps (SS) after its own clock buffer, the others -12.7 to -16.0 ps, one register 49.9 ps from the mean | run 48 (`make clock-skew`); run 43 |
| Top channels at most 10 um | 4.896 to 5.040 um, 24 bank sides | run 48 (`make channel-width`) |
| Flat timing and IR sum across the levels | flat timing PASS: setup +9.79 ps at SS, hold +5.03 ps at FF, both modes (run 31: 88 hold misses at -22.84 ps); IR sum 2.106% | run 48 |
| Scan chains shift through the bank | 4 chains, 4,225 flops, SCAN PASS; repaired bank 4 chains, 4,227 flops, SCAN PASS | run 48 (`make scan-shift`); run 51 (`scripts/scan_shift.sh` on the closed bank) |
| Scan chains shift through the top and the banks | 5 chains, 39,917 flops, 20,158 cycles, SCAN PASS on the routed netlist | run 48 (`make top-scan-shift`) |
| No control output unknown after reset (four-state) | passes | `make xcheck` |
| CI under 20 minutes | 887 s (14 min 47 s) on a clean clone with an empty HOME and only PATH in its environment, 13 of 13 steps, with the machine to itself; the top's function step is the longest lane (887 s), the bank's 647 s. 1,039 s at dc6b6b2 beside run 51's top route | CI at ac81315; at dc6b6b2 |

The ordering models (`make model`) check both Murphi models in about two
and a half minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

`signoff/pending` holds one row: the hold comparison across the bank
pins inside the top (`make top-hold-views`), an own check that fails on
release 1.1; no check of `signoff` is open. The run records in `runs/`
say what failed. In short:

* The repaired RTL (86c203b) is signed off at the bank level only, in
  both revisions (run 51, `runs/repaired_layout.rst`). The top and the
  ECO top of the repaired RTL, their sign-off runs, the own checks across
  the levels (flat timing, clock arrival, IR sum, channels, the top's
  scan shift, `make top-hold-views`) and the hand-off views have not run.
  Run 51's top routed without a violation, and flat timing of the routed
  top read hold misses of -9.28 ps (func, FF) and -18.45 ps (shift, SS)
  that its closing rounds, not run, are there to repair. A run ends with
  the working session that started it, and `make signoff` takes longer
  than one (below). Releases 1.0 and 1.1 and every top-level figure here
  are of RTL that has the two faults of `runs/function_repair.rst`.
* Run 51's ECO bank sign-off read the testbench of 00ab03d (the ECO tree
  is made once, from the checkout at the start of the graph, and `make`
  does not make it again when only the testbench changes), so its draw
  caught 18 of 20 control mutants; mutant 110 is caught by 14ed8f6's
  testbench in the function sign-off.
* In the ECO top's draw, mutant 6 (bank 5's descriptor read select)
  survives unproved: `make mutant-proof` runs on the base RTL only, and
  the traffic-class patch edits `umq_scan`, on whose behaviour the proof
  rests (`runs/function_repair.rst`).
* The bank's mutant 104 (`rtl/umq_rows.sv`, a relinked record's count
  not set to 8) survives the bank's draw and is argued equivalent, not
  proved: the argument rests on the top's protocol, which the bank's own
  draw does not model (`runs/function_repair.rst`).
* Release 1.0's top (run 43) cannot be rebuilt bit for bit
  from its commit: it descends from run 31, whose clock tree was built
  while the trunk's rule was double width and then routed at the default
  width, and the committed trunk script builds the tree for the default
  width (taps 306.1 ps in place of 274.6 ps at SS).
* Release 1.1's databases were built by one clean folder in three
  stretches and at three commits (7044d4c for the bank, f0a1832 for the
  rest, c91c2c6 for the hand-off views), not by one uninterrupted `make
  signoff` of its commit; the files that build the databases are the
  same at f0a1832 and c91c2c6 (`runs/release.rst`).
* `make signoff` from a clean checkout takes over 13 h on this machine
  along its longest chain, adding up run 48's parts (`runs/release.rst`):
  the bank to its views 1 h 42 min, the top's detailed route alone 4 h
  46 min (four passes to 413 violations in 3 h 2 min at 12 threads, then
  passes on guide tiles that run on one core, over 20 minutes each, and
  the last 2 violations cleared only in the twentieth pass), the two
  closing rounds with their flat sessions and routes 1 h 41 min and 1 h
  35 min, the top's sign-offs 1 h 46 min and the top's views about 1 h
  40 min, before the top's synthesis, placement and tree. The
  flow keeps no partial detailed route, so a stopped run repeats the
  route that it was in.
* The second closing round's route of run 48 stopped once on DRT-1231
  (a pin without access, `u_select/key_held[412]`'s scan input), and its
  second attempt, in the same session, ended every pass from its fifth
  with 111 markers (55 shorts, the rest end-of-line and spacing, on M2 to
  V4 across the spine) on which the passes did no work. The round ends
  without looking at the router's count, so it went on. Sign-off's DRC,
  LVS and routing checks pass that database, the written shapes of the
  first short's two nets do not touch, and the router's own checker in
  a fresh session finds on it the same markers as on the first round's
  database (whose route ended at 0), none at those places
  (`runs/release.rst`). The round should stop, or route again in a
  session of its own, when its router ends with markers; that change
  waits for a build that is not this release's.
* The top's `hclk` pin sits one M5 track from two AHB pins in the packed
  south channel, and its net has the clock tree's double spacing rule;
  run 48's route cleared its last 2 markers there only in the last pass
  that the flow allows. A free track on each side of it would take that
  risk out; it changes the top's placement, and is not made
  (`runs/release.rst`, `doc/integration.rst` section 9).
* The graph's `eco-bank` step repeats both of the ECO bank's rounds
  (about 3 h 40 min on 2 threads) whenever it runs, since the rounds are
  phony targets of make and not files; a graph that goes on after a stop
  reruns them even when their databases are complete. Run 48's second
  stretch set that stamp outside the graph instead (`runs/release.rst`).
  The hand-off step likewise writes each level's three corners one
  after another (about 1 h 40 min for the top); run 48 wrote the ECO
  top's corners side by side before the graph's hand-off step read them.
* Item 3 of the hold-safe views is not met inside the top: `make
  top-hold-views` on run 48's closed top fails with 3,743 bank pins whose
  hold reads more optimistic on the bank's late and early views than in
  flat timing of both levels. All 1,168 bank outputs do so at both
  corners (by 23.7 to 149.2 ps at SS and 20.0 to 96.4 ps at FF, the
  largest at `u_bank1/report_key[3]`), and 498 of 2,784 inputs at SS and
  909 at FF (by up to 47 ps). On the bank alone the same views are never
  more optimistic than flat at any pin. The cause is not traced. The
  session does apply the early view: with the late fast view given as
  the early one (`make top-hold-views-fault`, which fails as it must),
  the outputs read 16 ps more on average at FF. What the bank's clock
  pin and output nets see inside the top against the early view's
  conditions is the next thing to look at. Sign-off and the own flat-timing check time the
  top flat, so the top's hold at sign-off does not rest on these views;
  the top's own early views are written by timing that reads the bank's
  views, so they may carry the same excess at outputs fed from the banks
  (`runs/run48_top_hold_views.txt`, `runs/release.rst`).
* The top's own flow reads the banks' late views only, so its hold
  repair still needs the flat-timing delay cells of the closing rounds.
  The late views' setup constraints leave out the bank's internal
  derates, which is optimistic for setup; only hold was studied.
* The bank's early views take about 40 minutes for three corners on one
  thread each (run 46), against about 3 minutes for the late views; in
  `make signoff` they are written beside the top's layout.
* The top's views of release 1.1 note a clk register mean arrival of
  461.1 ps at SS, 358.8 ps at TT and 300.2 ps at FF (run 48); release
  1.0's read 453.2, 352.1 and 294.3 ps (run 43), and its ECO top's
  447.3, 347.4 and 290.1 ps.
* Release 1.0's bank has its worst hold at sign-off of +0.29 ps at the
  input port `ins_desc[39]` against its budget; release 1.1's bank,
  closed by the round on the flow SDC, reads +5.92 ps.
* Both levels are larger than the plan's estimates: the bank has 28,695
  synthesized cells against 23,000, and the top about 32,000 placed cells
  against 14,000. FILTER_COUNTERS is at 96, the low end of its range, for
  that reason (`runs/first_synthesis.rst`).
* Mutant 100 of the top's draw (bit 31 of the post counter) survives and
  cannot be caught within the bench's time: its first difference needs
  2^31 posts after a core reset, and sign-off's mutant netlist is one
  flattened module, so the bench cannot deposit a count. It is not
  equivalent, so no proof can stand in (`runs/top_route.rst`).
* Repeated code: `scripts/hold_views.tcl` and `scripts/flat_timing.tcl`
  list the platform's Liberty files alike, and `flow/scripts/top_clock_report.tcl`
  keeps its own copy of the clock arrival procedure of
  `flow/scripts/clock_arrival.tcl`.

## Use

The project needs the installed `signoff` command (its verdict is the sign-off),
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, SBY with ABC (`yosys-abc`) for `make mutant-proof`, Verilator,
Icarus Verilog, OpenROAD and KLayout, and the Debian package `rumur` for
`make model`.

| Command | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs its eleven runs |
| `make model` | checks both Murphi models (outside CI) |
| `make bank-place` | bank partition from RTL through detailed placement |
| `make bank-cts`, `make bank-route`, `make bank-final` | the bank's later stages |
| `make bank-stage-cts` (or `route`, `finish`) | one bank stage on the previous database, without make's source check |
| `make bank-close` | one ECO round on the routed bank, whose result sign-off and the views read |
| `make bank-views` | the bank's hand-off views in `build/views` (LEF, late and early Liberty per corner, SDC, GDS, netlist, SPEF), each read back |
| `make bank-views-late` | the views that the top's flow reads, without the early Liberty |
| `make bank-hold-views`, `make top-hold-views TOP_HOLD_RESULTS=DIR` | hold across the bank's pins on the views against flat timing, for the bank alone and inside a routed top |
| `make bank-views-early` | trial views of the placed bank, for trying the top while the bank routes |
| `make check-floorplan` | the project's floorplan and scan check of the placed bank |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-final` | the top's stages, on the bank's views |
| `make top-clock-report` | the top's clock arrival by tap and bank, one corner a run |
| `make top-picture` | picture of the routed top with its clock wires |
| `make top-spine-cut` | east-west nets against free tracks across the spine |
| `make scan-shift`, `make top-scan-shift` | scan shift simulation through the bank's chains, and through the top's with the banks joined |
| `make top-eco-round` | the top's first closing round on its routed database: the bank clock branch trimmed by flavour, delay cells where flat timing fails or nearly fails hold (`make top-flat-hold-tables` first), buffers at far input ports, repeaters on wires whose extracted slew is over 290 ps, then repair and an incremental route |
| `make top-eco-close` | the second closing round on the first's extraction (`make top-close-flat-hold-tables` first), with the whole top routed globally again after its edits |
| `make top-eco-final` | the third closing round, delay cells alone at the flat hold misses and near misses of the second's result (`make top-final-flat-hold-tables` first); its result is the closed top |
| `make views`, `make top-views` | hand-off views of both levels (top in `build/views_top`), each read back |
| `make signoff` | both levels and both revisions to GDS, their views, all four sign-off runs recorded, the own checks and the databases' hashes, as a graph run side by side; with `SIGNOFF_FLAG=--release` the runs apply the release bars in place of recording |
| `make mutant-proof` | the proof that the top's mutant 6 changes no output |
| `make own-checks` | the project's own checks beside the sign-off (see `flow/own_checks.mk`); flat timing joins each net across a bank pin from the top's and the bank's SPEF (`scripts/spef_join.py`) |
| `make eco-tree`, `make eco-sim` | the traffic-class ECO's tree and bench |
| `make eco-synth`, `make eco-cones`, `make eco-bank` | the ECO's synthesis, its cones copied into the routed bank and proven, and its two ECO rounds |
| `make eco-cones-check` | the edited bank against the ECO netlist at every register input and port, by simulation and proof |
| `make eco-count`, `make eco-views`, `make eco-top`, `make top-eco-views` | the ECO's cell count, its bank views, the top's ECO revision and its views |
| `make signoff-function` | `signoff run` on function at both levels |
| `make ci` | what CI runs (`.ci/run`), four lanes side by side |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top and the bank, one module a file |
| `sim/` | simulation models of the SRAM macros and the clock gate cell |
| `model/` | reference model and the Murphi ordering models |
| `tb/`, `tests/` | testbench, scenario files, deliberate faults for own checks |
| `flow/` | ORFS settings, constraints by mode and Tcl hooks of both levels |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `doc/` | specification, interface, integration notes, review record, ordering models |
| `runs/` | run table, run records and layout pictures |
| `scripts/`, `tools/` | own checks, bench runner, hash matrix generator |
