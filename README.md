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

![Closed top (run 43), clock wires and banks as abstracts](runs/umq_route.png)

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
of these (release 1.1, below).

## Release 1.1, not yet cut

Release 1.1 is to be cut from databases that its own commit rebuilds. The
flow since release 1.0 mends four causes that release 1.0's records left
open, and the graph can sign off a release by itself:

* The scan inputs of the clk chains (`scan_in[0]` to `scan_in[3]`) enter
  on the west edge beside bank 0, where the chains begin, in place of the
  south edge, about 70 um of wire in place of about 330 um. Bank 0 has no
  clock buffer of its own any more. The closing round trims the bank
  clock branch as a whole by the flavour of its head and pair buffers, to
  the top's mean clock arrival (`runs/top_scan_clock.rst`).
* The closing round times its repairs on the routes: the input's
  extraction for nets as routed and global-route estimates for new and
  changed nets, with no wire load models (`runs/round_parasitics.rst`).
* Each level's views have an early view at each corner beside the late
  one, for hold (`runs/early_views.rst`, `doc/integration.rst` section
  5.2).
* Mutant 6 of the top's draw is proved equivalent (`make mutant-proof`).
* `make signoff SIGNOFF_FLAG=--release` runs the four sign-off runs with
  the release bars in place of recording them, writes the views of both
  levels and revisions, and lists the hashes of the four final databases
  (`make release-hashes`).

The release is cut from one clean run of its commit: `make signoff` in a
clean clone beside the working checkout, with `build/` linked to an empty
folder, writes the figures that `runs/signoff.csv` commits; then `signoff
run --release` of the four configurations runs in that folder on exactly
the databases it built, and their hashes (`make release-hashes`) go into
the release record. That run is run 48 (`runs/release.rst`): started clean
at 7044d4c, it stopped at two faults of the graph that no run had reached
(the late views' read-back asked for the early views; the ECO bank's first
round found nets without global routes), mended in f0a1832, and went on
from the bank's stamp in the same folder at f0a1832 in two stretches
(06:17 - 10:00 UTC, stopped in the top's fourth detailed route pass, and
11:04 - 16:31, stopped in the top's first closing round). What it has
given so far (the two `--release` runs ran beside the top's route, on
databases the graph had finished, and run again after the graph ends):

| Configuration | Recorded sign-off in the graph | `--release` in the same folder |
|---|---|---|
| `umq_bank` | **SIGNOFF PASS umq_bank: 28 passed** (setup +9.79 ps, hold +5.92 ps) | **SIGNOFF PASS umq_bank: 29 passed** |
| `umq_bank_eco` | **SIGNOFF PASS umq_bank_eco: 29 passed** (setup +10.57 ps, hold +6.19 ps, 0.29% of cells changed) | **SIGNOFF PASS umq_bank_eco: 30 passed** |
| `umq` | not yet run | not yet run |
| `umq_eco` | not yet run | not yet run |

The bank's databases hash equal to run 46's at every stage, and the
bank's and the ECO bank's early views pass their checks. The top's
detailed route is deterministic here (its first three passes repeat to the violation in
both starts) but slow: four passes to 413 violations took 3 h 2 min at
12 threads, and its passes on guide tiles, which run on one core, take
over 20 minutes each (10 violations after the seventh and eighth
passes, 2 after the ninth, which ran on 12 threads). The route ended with 0 violations
at 15:54, after 4 h 46 min: the last 2, at `hclk`'s pin, cleared only in
the twentieth pass, the last that the flow allows. That pin sits one M5
track from each of two AHB pins in the packed south channel, and the
clock tree gives the port's net a double spacing rule (Open). The graph
goes on from the top's routed database (its first closing round kept
the bank branch's flavours, worst bank 6.6 ps from the top's mean, and
ended its repair at setup +23.72 ps and hold +5.30 ps before its route,
when the run was stopped): the closing rounds, the ECO top,
the top-level sign-offs, the own checks and the views, then the top's
two `--release` runs. None of the top's release 1.1 figures exist yet,
and release 1.1 is not cut.

## Status

The RTL is frozen at commit 01a2e23 (the bank's last change is 11fc40e).
Later RTL changes need a reason from a report, a review or a failing test.
The die outlines are 125.874 um by 104.94 um for the bank (13,209 um2) and
528.498 um by 249.48 um for the top (131,850 um2), within the
specification's outline goals. The figures below are from the runs named
beside them; the top's closing rounds and their sign-off runs are those of
commits 778a810 to 1d05308, run 45 is of 38b0992, run 46 of 262b00a,
and run 48's bank of 7044d4c with the rest of f0a1832
(`runs/index.rst`).

Closed:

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
| Unflagged post answered within 8 cycles | 7 cycles | bank sign-off, run 26 (bench `workload`) |
| 1,000 inserts in 1,000 cycles while all banks scan | 1,000 | same run |
| 1,000 unflagged posts in 1,000 cycles | 1,000 | same run |
| A scan holds its bank at most 70 cycles | 70 | same run |
| Coverage of lines and branches at least 90% | bank passes (run 26); top 99.6% and 98.9% | top: run 31 sign-off |
| Mutants caught: 85% of 30, 70% of 20 in control | bank passes (run 26); top 96.7% and 95%: survivor 6 proved equivalent (`make mutant-proof`), 100 argued | top: function sign-off at 0ddd2de's RTL and bench, proof at b8d6117 |
| Outline goals: bank 13,210 um2, top 132,200 um2 | 13,209 um2; 131,850 um2 | run 26; run 30 |
| Partition utilization 50% at start | 49.3% of the bank's core outside its SRAMs, at its floorplan (`make check-floorplan`, which holds it to 45% to 55%) | run 46 |
| Setup and hold at SS and FF with parasitics, both modes | bank: setup +9.96 ps, hold +0.29 ps; ECO bank: +5.72 ps, +0.15 ps; top: setup +6.74 ps, hold +10.03 ps (run 42: -8.25 ps; run 31: -61.1 ps, -4.05 ps) | runs 26, 32, 43 (sign-off) |
| Slew, capacitance, fanout, DRC, LVS, power grid | bank and ECO bank pass; top: electrical passes at every corner (runs 39 to 43), DRC, LVS, routing and grid as below | runs 26, 32, 43 |
| Static IR drop: bank 1.0%, top 2.0%, 3% together | bank 0.42%; top 1.69% (VDD), 1.60% (VSS), bumps at 50 um a rail; together 2.11% (`make ir-sum`) | runs 26, 36 |
| Power at the workload | bank 32.33 mW; top 273.5 mW, 258.7 mW of it in the banks (SRAMs from their Liberty) | runs 26, 38 |
| M6 band: a third of the bank's M6 tracks free | 568 of 1,640 (34.6%) | run 26 (`make bank-views`, LEF check) |
| SLVT at most 28% of cells | bank 20.57%; top 20.31% | runs 26 and 43 (`make slvt-share`) |
| Hold buffers under 8% of cell area | bank 3.41% (1,412 buffers, 144.1 um2); top 2.25% | runs 26 and 43 (`make hold-share`) |
| Top global route without overflow | 0 (run 18: 50,060) | run 30 |
| Top detailed route without violation | 0 after each closing round's route (run 33: 822 of the router's own markers) | runs 36 to 43 |
| Clock arrival: banks' registers against the top's mean (now at most 15 ps, and every register 5 ps inside the window) | release 1.0: bank 0 +18.1 ps (SS), +15.3 ps (FF) after its clock buffer; the others -12.7 to -16.0 ps (SS); register spread within 49.9 ps of the mean, window 50 ps; fails the new bounds. Run 48's routed top before its closing rounds, mode func: banks -6.0 to -2.4 ps (SS), +4.3 to +6.6 ps (FF), farthest register 31.7 ps from the mean; closed top not yet measured | run 43, flat sessions; run 48, flat tables of the routed top |
| Top channels at most 10 um | 4.896 to 5.040 um, 24 bank sides | run 43 (`make channel-width`) |
| Flat timing and IR sum across the levels | flat timing PASS: setup +9.96 ps at SS, hold +5.05 ps at FF, both modes (run 31: 88 hold misses at -22.84 ps); IR sum 2.11% | runs 43, 36 |
| Scan chains shift through the bank | 4 chains, 4,225 flops, SCAN PASS | run 26 (`make scan-shift`) |
| Scan chains shift through the top and the banks | 5 chains, 39,917 flops, SCAN PASS on the routed netlist | run 43 (`make top-scan-shift`) |
| No control output unknown after reset (four-state) | passes | `make xcheck` |
| CI under 20 minutes | 826 s (14 min) on a clean clone with an empty HOME and only PATH in its environment, 13 of 13 steps, beside the end of run 48's top route and its final stages (846 s at dc0b15c with the machine to itself) | CI at 70d90bd |

The ordering models (`make model`) check both Murphi models in about two
and a half minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

Each open item stands in `signoff/pending` with its figure or cause, and the
run records in `runs/` say what failed. In short:

* Release 1.1 is not cut (above). Release 1.0's top (run 43) cannot be
  rebuilt bit for bit from its commit: it descends from run 31, whose
  clock tree was built while the trunk's rule was double width and then
  routed at the default width, and the committed trunk script builds the
  tree for the default width (taps 306.1 ps in place of 274.6 ps at SS).
* `make signoff` from a clean checkout takes over 7 h on this machine
  along its longest chain (run 48, `runs/release.rst`): the bank to its
  views 1 h 42 min, the top's detailed route alone 4 h 46 min (four
  passes to 413 violations in 3 h 2 min at 12 threads, then passes on
  guide tiles that run on one core, over 20 minutes each, and the last 2
  violations cleared only in the twentieth pass), then the closing
  rounds, the top's sign-off and the own checks. The flow keeps no
  partial detailed route, so a stopped run repeats the route that it
  was in.
* The graph's `eco-bank` step repeats both of the ECO bank's rounds
  (about 3 h 40 min on 2 threads) whenever it runs, since the rounds are
  phony targets of make and not files; a graph that goes on after a stop
  reruns them even when their databases are complete. Run 48's second
  start set that stamp outside the graph instead (`runs/release.rst`).
* The top with the scan inputs on the west edge and the bank clock trim
  (runs 46 and 48) has been routed (run 48, 0 violations) but not yet
  closed or signed off. Its route cleared its last 2 violations, at
  `hclk`'s pin, only in the last pass that the flow allows: that pin sits
  one M5 track from two other pins, and its net has the clock tree's
  double spacing rule. A free track on each side of it would take that
  risk out; it changes the top's placement, and is not made
  (`runs/release.rst`). At global route the scan
  inputs meet setup into bank 0 by +164 to +207 ps at SS and hold by
  +13.9 to +40.5 ps at FF (`runs/top_scan_clock.rst`). On run 48's
  routed top before its closing rounds, the clock arrival check's bounds
  hold in mode func: banks -6.0 to -2.4 ps from the top's mean at SS and
  +4.3 to +6.6 ps at FF, the farthest register 31.7 ps from the mean
  against a window of 50 ps (`scripts/clock_skew.py` run outside the graph on the
  graph's flat tables; `runs/release.rst`). On the closed top, after the
  round's clock trim, it is not yet measured, nor are the shift
  simulation and sign-off's scan checks.
* The new round has run on the bank only (runs 45 and 47), not on the
  top. Run 47's bank (26 hold buffers in its round, sign-off hold +5.92
  ps) has had only the slack check; the bank of release 1.1 comes from
  its clean run.
* The top's early views (`make top-views`) and the comparison across the
  bank pins at the top (`make top-hold-views TOP_HOLD_RESULTS=DIR`) have
  not run on a routed top. The top's own flow reads the banks' late views
  only, so its hold repair still needs the flat-timing delay cells of the
  closing rounds. The late views' setup constraints leave out the bank's
  internal derates, which is optimistic for setup; only hold was studied.
* The bank's early views take about 40 minutes for three corners on one
  thread each (run 46), against about 3 minutes for the late views; in
  `make signoff` they are written beside the top's layout.
* The top's views of release 1.0 are written from run 43 (`make top-views`,
  read back: clk register mean arrival 453.2 ps at SS, 352.1 ps at TT,
  294.3 ps at FF), and the ECO top's from its revision of run 43 (`make
  top-eco-views`: 447.3, 347.4 and 290.1 ps).
* Release 1.0's bank has its worst hold at sign-off of +0.29 ps at the
  input port `ins_desc[39]` against its budget; the round on the flow
  SDC (run 47) brings it to +5.92 ps.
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
| `make top-eco-close` | the second closing round on the first's extraction (`make top-close-flat-hold-tables` first); its result is the closed top |
| `make views`, `make top-views` | hand-off views of both levels (top in `build/views_top`), each read back |
| `make signoff` | both levels and both revisions to GDS, their views, all four sign-off runs recorded, the own checks and the databases' hashes, as a graph run side by side; with `SIGNOFF_FLAG=--release` the runs apply the release bars in place of recording |
| `make mutant-proof` | the proof that the top's mutant 6 changes no output |
| `make own-checks` | the project's own checks beside the sign-off (see `flow/own_checks.mk`) |
| `make eco-tree`, `make eco-sim` | the traffic-class ECO's tree and bench |
| `make eco-synth`, `make eco-cones`, `make eco-bank` | the ECO's synthesis, its cones copied into the routed bank and proven, and its two ECO rounds |
| `make eco-cones-check` | the edited bank against the ECO netlist at every register input and port, by simulation and proof |
| `make eco-count`, `make eco-views`, `make eco-top`, `make top-eco-views` | the ECO's cell count, its bank views, the top's ECO revision and its views |
| `make signoff-function` | `signoff run` on function at both levels |
| `make ci` | what CI runs (`.ci/run`), three lanes side by side |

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
