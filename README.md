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

![Closed top of run 51, clock wires and banks as abstracts](runs/umq_run51_route.png)

## Sign-off

**The design is not signed off.** Every `signoff run` of both levels and
both revisions of run 51 ends with SIGNOFF PASS (below), but two of the
project's own checks across the levels fail on the closed top: clock
arrival (the banks' registers up to 26.4 ps after the top's mean at SS
and 38.8 ps at FF, against 15 ps, and one top register 57.4 ps before
the mean at FF, outside the 50 ps window), and the hold comparison of
the bank's views inside the top (one bank pin, 0.32 ps). `signoff/pending`
lists both with their figures. The graph's verdict step therefore fails:
every step ended with exit status 0 but the own checks (2). Both causes
are traced and mended at d4f784f and 875b845 (`runs/arrival_repair.rst`).
Their trial on run 51's databases showed a third weakness, which run 51's
late bank clock had hidden: at the top's slews the bank's late views read
setup up to 90 ps more optimistically than flat timing, and with the
banks on time flat setup failed by 22.31 ps. 252795f, b2cf378 and 6e9aff8 mend it. On run 56, the
mended second and third closing rounds on run 51's first-round result,
flat timing, clock arrival and the views' hold comparison all pass. Run
57, `make signoff` of 6e9aff8 from a clean checkout, started at 03:20
UTC, has rebuilt the bank (bit for bit run 51's; SIGNOFF PASS umq_bank:
27 passed, recorded) and reached the top's detailed route; it goes on in
its folder at 6e9aff8. Until it ends,
every figure below is run 51's.

The databases come from run 51 (`runs/repaired_layout.rst`): `make
signoff` in a clean clone of 00ab03d, whose RTL is that of 86c203b, with
`build/` linked to an empty folder. The graph went on in the same clone
and folder, brought to later commits, none of which changes the RTL: the
ECO bank's rounds at cf32cda, the top's first closing round at 3dddaa9,
its second at efc508e, its third at c0af8bc, and the rest, from the
early views on, at 3495d7a (the IR sum again at 196b2a7). So one folder
built every database, but not one uninterrupted `make signoff` of one
commit. Each recorded sign-off ran in that folder:

| Configuration | Database | Recorded sign-off (run 51) |
|---|---|---|
| `umq_bank` | `build/flow/umq_bank/results/asap7/umq_bank/eco_round/6_final.odb` | **SIGNOFF PASS umq_bank: 27 passed** (setup +8.28 ps at SS, hold +6.28 ps at FF) |
| `umq_bank_eco` | `build/eco/flow/umq_bank/results/asap7/umq_bank/eco/6_final.odb` | **SIGNOFF PASS umq_bank_eco: 28 passed** (setup +10.93 ps, hold +6.07 ps, 0.32% of cells changed, no base cell moved) |
| `umq` | `build/flow/umq/results/asap7/umq/eco_final/6_final.odb` | **SIGNOFF PASS umq: 28 passed** (setup +18.03 ps, hold +8.69 ps, static drop 1.69%) |
| `umq_eco` | `build/eco/flow/umq/results/asap7/umq/eco/6_final.odb` | **SIGNOFF PASS umq_eco: 29 passed** (setup +17.48 ps, hold +8.69 ps, frozen against the closed top) |

Each run lists as not applicable lock (no lock beside the clean folder),
record (no recorded figures to compare with), antenna (the kit has no
antenna rules), rebuilt and faults (none listed), and frozen or levels
where its configuration has none. `signoff run --release` has not run on
these databases.

The project's own checks across the levels, on the closed top with the
closed banks (run 51):

| Check (run 51, closed top with the closed banks) | Result |
|---|---|
| Flat timing of both levels' netlists, nets across bank pins joined (`make flat-timing`) | PASS: setup +4.73 ps at SS (func, `u_bank7/insert_desc[47]`), hold +4.95 ps at FF, both modes |
| Clock arrival: banks' register means against the top's (at most 15 ps), every register 5 ps inside the window (`make clock-skew`) | **FAIL**: banks +5.0 to +26.4 ps at SS, +18.3 to +38.8 ps at FF (`u_bank4` latest); `u_regs/hit_snapshot[20]` -57.4 ps from the mean at FF |
| Static drop of both levels together, at most 3% (`make ir-sum`) | PASS: VDD 0.420% + 1.700% = 2.120%, VSS 0.421% + 1.600% = 2.021% (the graph's run of it at 3495d7a failed on its own read of the top's log, mended at 196b2a7) |
| Channels between banks and to the die edge, at most 10 um (`make channel-width`) | PASS: 24 bank sides, 4.896 to 5.040 um |
| Hold buffers under 8% of cell area (`make hold-share`) | PASS: bank 3.40%, top 1.51% |
| SLVT at most 28% of cells (`make slvt-share`) | PASS: top 20.54%, bank 20.09% |
| Scan shift through the bank's chains and through the top's with the banks joined (`make scan-shift`, `make top-scan-shift`) | PASS: bank 4 chains, 4,227 flops, 2,178 cycles; top 5 chains, 39,933 flops, 20,158 cycles; SRAM chip enables off |
| Hold across the bank pins on the bank's late and early views against flat timing (`make top-hold-views`) | **FAIL**: 1 of 3,872 pins, `u_bank1/rebuilding` 0.32 ps more optimistic on the views at SS; every pin hold-safe at FF |
| No control output unknown after reset, four-state (`make xcheck`) | PASS (466 clk edges) |

The hand-off views of both levels and both revisions are written from
those databases (`build/views`, `build/views_top`, `build/eco/views`,
`build/eco/views_top`: LEF, late and early Liberty at SS, TT and FF, SDC
of both modes, GDS, netlist, SPEF), each read back, and each corner's
early view passes its check against the timing that wrote it (the graph's
hand-off step, ended 00:30 UTC with exit status 0). The databases' hashes
(`make release-hashes`, `build/release/hashes.txt`; the GDS files carry
their time of writing, so only the databases are hashed):

| Database | sha256 |
|---|---|
| bank, `build/flow/umq_bank/results/asap7/umq_bank/eco_round/6_final.odb` | `f40c5222ec0e0363830e3369bb2fb5a9e957d5fd102dc96ec6c6c07eab10e423` |
| ECO bank, `build/eco/flow/umq_bank/results/asap7/umq_bank/eco/6_final.odb` | `d2ab44d03ba0c8277188db78edf2a58725ea5f91df242135b8d05fed9ea57a8d` |
| top, `build/flow/umq/results/asap7/umq/eco_final/6_final.odb` | `41a8b09c0c1b06b4fc1acbc13d53a3cd47c95e842871ddf07437caae7c532240` |
| ECO top, `build/eco/flow/umq/results/asap7/umq/eco/6_final.odb` | `3e143712f479dbacb8166624fe0ee7a59f84915420a9150bc64f74984e1aff19` |

## Releases

Release 1.1 (tag `release-1.1`, commit c91c2c6, run 48) and release 1.0
(tag `release-1.0`, commit 22fb4fb) each passed `signoff run --release`
on all four configurations (`runs/release.rst`). Their RTL predates
dff84c3 and 86c203b and has the two faults that `runs/function_repair.rst`
records, so their databases and views are superseded by run 51's. Their
own flat checks across the levels were timed before 2db3027, without the
wires of the nets that cross a bank pin (Open).

Two edit scripts of earlier layouts stay in the tree outside the build
and CI, since run 51's layout does not need them: `scripts/top_trunk_rule.tcl`
(the clock trunk's rule at default width on a globally routed top; it
runs at 33762cf, on run 30's database for run 31) and
`scripts/top_stage_names.tcl` (clock stage instances renamed apart from
their nets; it runs at 50b824f, on run 31's final database).

## Status

The RTL was last changed at dff84c3 and 86c203b; later RTL changes need a
reason from a report, a review or a failing test. The die outlines are
125.874 um by 104.94 um for the bank (13,209 um2) and 528.498 um by
249.48 um for the top (131,850 um2), within the specification's outline
goals. The figures below come from the runs named beside them
(`runs/index.rst` gives each run's commit).

Closed:

* Every `signoff run` of run 51 ends with SIGNOFF PASS, at both levels
  and in both revisions (above); the two bank-level runs are those of the
  bank's closed database and of the ECO bank, the ECO bank's second run
  with the testbench of ccd6cfb, whose draw catches 19 of 20 control
  mutants.
* The function sign-off of the repaired RTL at 14ed8f6, all four
  configurations (`runs/function_repair.rst`), and in each recorded run
  of run 51: lines 100% and branches 99.4% at the bank, 99.6% and 99.2%
  at the top; mutants 30 of 30 and 19 of 20 at the bank, 29 of 30 and
  19 of 20 at the top. Of the top's two survivors, mutant 6 is proved
  equivalent on the base RTL by `make mutant-proof` (SBY with ABC's PDR),
  which fails on two faults (`make mutant-proof-fault`); mutant 100 is
  argued (Open).
* The project's own checks on run 51's closed top pass for flat timing
  across both levels, the static drop of both levels together, the
  channels, the hold-buffer and SLVT shares and the four-state run
  (above).
* The hand-off views of both levels and both revisions (above), and the
  banks' early views checked at every table point against the timing
  that wrote them (`make bank-views-min-check`, run 51).
* CI (`.ci/run`, 13 of 13 steps): 822 s at 9ec4837 in a clean clone with
  an empty HOME and only PATH in its environment, with the machine to
  itself; 805 s at 0257ae7 beside the ECO top's view sessions; 13 of 13
  again at 2ce4fee in about 32 minutes, run at a lower priority beside
  run 57's bank stages.

`signoff/pending` lists every open sign-off item with its figure.

| Target (specification's) | Measured | Run |
|---|---|---|
| Unflagged post answered within 8 cycles | 7 cycles | run 51's four recorded sign-offs (bench `workload`); function sign-off at 14ed8f6 |
| 1,000 inserts in 1,000 cycles while all banks scan | 1,000 | same runs |
| 1,000 unflagged posts in 1,000 cycles | 1,000 | same runs |
| A scan holds its bank at most 70 cycles | 70 | same runs |
| Coverage of lines and branches at least 90% | bank and ECO bank 100% and 99.4%; top and ECO top 99.6% and 99.2% | run 51 (sign-off) |
| Mutants caught: 85% of 30, 70% of 20 in control | bank and ECO bank 30 of 30 and 19 of 20 (survivor 104 argued); top and ECO top 29 of 30 and 19 of 20 (survivor 6 proved equivalent on the base RTL by `make mutant-proof`, unproved in the ECO top; 100 argued) | run 51 (sign-off) |
| Outline goals: bank 13,210 um2, top 132,200 um2 | 13,209 um2; 131,850 um2 | run 51 (sign-off) |
| Partition utilization 50% at start | 49.3% of the bank's core outside its SRAMs, at its floorplan (`make check-floorplan`, which holds it to 45% to 55%) | run 46; CI |
| Setup and hold at SS and FF with parasitics, both modes | bank +8.28 ps and +6.28 ps; ECO bank +10.93 ps and +6.07 ps; top +18.03 ps and +8.69 ps; ECO top +17.48 ps and +8.69 ps | run 51 (sign-off) |
| Slew, capacitance, fanout, DRC, LVS, power grid | pass at both levels and in both revisions (electrical at every corner, DRC, LVS, routing, grid) | run 51 (sign-off) |
| Static IR drop: bank 1.0%, top 2.0%, 3% together | bank 0.42%; top 1.69% (VDD), bumps at 50 um a rail; together 2.120% (VDD), 2.021% (VSS) (`make ir-sum`) | run 51 |
| Power at the workload | bank 32.35 mW; top 273.54 mW, 258.77 mW of it in the banks (SRAMs from their Liberty) | run 51 (sign-off) |
| M6 band: a third of the bank's M6 tracks free | 568 of 1,640 (34.6%) | run 51 (`make bank-views`, LEF check) |
| SLVT at most 28% of cells | bank 20.09%; top 20.54% | run 51 (`make slvt-share`) |
| Hold buffers under 8% of cell area | bank 3.40%; top 1.51% | run 51 (`make hold-share`) |
| Top global route without overflow | 0 | run 51 |
| Top detailed route without violation | 0 after the route and after each of the three closing rounds' routes | run 51 |
| Clock arrival: banks' registers against the top's mean (at most 15 ps, and every register 5 ps inside the window) | **missed**: banks +5.0 to +26.4 ps (SS), +18.3 to +38.8 ps (FF); `u_regs/hit_snapshot[20]` -57.4 ps from the mean (FF), window 50 ps | run 51 (`make clock-skew`) |
| Top channels at most 10 um | 4.896 to 5.040 um, 24 bank sides | run 51 (`make channel-width`) |
| Flat timing and IR sum across the levels | flat timing PASS: setup +4.73 ps at SS, hold +4.95 ps at FF, both modes, nets across bank pins joined; IR sum 2.120% | run 51 |
| Scan chains shift through the bank | 4 chains, 4,227 flops, 2,178 cycles, SCAN PASS | run 51 (`make scan-shift`) |
| Scan chains shift through the top and the banks | 5 chains, 39,933 flops, 20,158 cycles, SCAN PASS on the routed netlist | run 51 (`make top-scan-shift`) |
| No control output unknown after reset (four-state) | passes | `make xcheck` at 196b2a7 |
| CI under 20 minutes | 822 s (13 min 42 s) on a clean clone with an empty HOME and only PATH in its environment, 13 of 13 steps, with the machine to itself | CI at 9ec4837 |

The ordering models (`make model`) check both Murphi models in about two
and a half minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

* Clock arrival across the levels fails on run 51's closed top (above,
  `signoff/pending`). Its second closing round routed again the three
  bank clock nets whose buffers its trim had swapped, longer and without
  the clock rule, so the banks' registers came 7.5 to 28 ps later than
  the trim had timed. d4f784f keeps the wires of flavour-swapped cells and
  trims each of the branch's seven buffers; on run 52, the second round
  again on run 51's first-round result, the banks stand -9.3 to -2.5 ps
  from the top's mean at SS and +7.1 to +12.0 ps at FF, and `make
  clock-skew` passes in func mode (`runs/arrival_repair.rst`). Run 57 is
  to show it on a closed top.
* The hold comparison of the bank's views inside the top fails at one
  pin by 0.32 ps at SS on run 51 (`signoff/pending`): the early view's
  output slew, timed with the load lumped at the pin, exceeds the slew
  behind the top's wire, so the next gate reads slower than flat. 875b845
  gives every early output delay a guard of 2 ps, about six times the
  error seen; the guard is sized from that one error, and has been
  timed only by rewriting run 51's early views (largest views less flat
  -1.58 ps on run 51's top, -1.55 ps on run 52's). Run 57 writes the
  first views with it.
* The bank's late views gave each input one setup constraint, timed at
  the slew behind a BUFx2 and without the bank's derates, while the top
  brings 40 to 246 ps to the bank pins. On run 52's top they read setup
  above flat timing at 2,649 of 2,704 bank input pins, by up to 90 ps,
  and flat setup failed at 14 endpoints (-22.31 ps at SS); run 51's flat
  setup (+4.73 ps) held only because its banks' clock came 5 to 26 ps
  late. 252795f tabulates each setup constraint against the data pin's
  slew under the bank's derates: rewritten so, run 51's bank views read
  setup below flat at every pin of run 52's top, by 9.1 ps at the least.
  b2cf378 lets the third closing round repair setup on the second's
  extraction, and 6e9aff8 makes each round's setup repair three passes:
  the resizer times the nets that a move touches on their global routes,
  which read well below extraction on the top's long nets, so one pass
  ended 45 ps short of what it had timed (run 55). On run 56, the second
  and third rounds of these commits again on run 51's first-round result,
  flat timing passes (setup +8.28 ps, +22.21 ps across bank pins; hold
  +6.28 ps), and so do clock arrival and the hold comparison of the views;
  the round's own finish report still reads -1.93 ps on the views, which
  read setup below flat. None of these has yet built a closed top from a
  clean checkout; run 57 is to show them.
* `signoff run --release` has not run on run 51's databases. The graph
  recorded their figures in `runs/signoff.csv`, which a release run would
  compare with.
* Every flat figure of the project before 2db3027, release 1.0's and
  1.1's own flat checks among them, was timed without the wires of the
  nets that cross a bank pin (2,621 of them on run 51's routed top), and
  with the banks' clock 15 to 17 ps early; those figures are not
  comparable with run 51's (`runs/repaired_layout.rst`).
* The early view check compares each early view with the figures of the
  session that wrote it, so it cannot see an error in how those figures
  were timed, as it did not see the stale loads that c7fb3d6 mends; only
  `make top-hold-views` compares the views with flat timing inside the
  top.
* The top's own flow reads the banks' late views only, so its hold
  repair needs the flat-timing delay cells of the closing rounds, and the
  second round's trim of the bank clock branch moves hold after its
  flat tables were taken (the third round mends what that leaves). The
  late views' setup constraints leave out the bank's internal derates,
  which is optimistic for setup; only hold was studied.
* In the ECO top's draw, mutant 6 (bank 5's descriptor read select)
  survives unproved: `make mutant-proof` runs on the base RTL only, and
  the traffic-class patch edits `umq_scan`, on whose behaviour the proof
  rests (`runs/function_repair.rst`).
* The bank's mutant 104 (`rtl/umq_rows.sv`, a relinked record's count
  not set to 8) survives the bank's draw and is argued equivalent, not
  proved: the argument rests on the top's protocol, which the bank's own
  draw does not model (`runs/function_repair.rst`).
* Mutant 100 of the top's draw (bit 31 of the post counter) survives and
  cannot be caught within the bench's time: its first difference needs
  2^31 posts after a core reset, and sign-off's mutant netlist is one
  flattened module, so the bench cannot deposit a count. It is not
  equivalent, so no proof can stand in (`runs/top_route.rst`).
* `make` does not make the ECO tree again when only the testbench
  changes, since the graph makes it once; run 51 ran `make eco-tree` by
  hand at ccd6cfb before the ECO sign-offs that it records.
* `make signoff` from a clean checkout takes about 9 h along its longest
  chain on this machine, adding up run 51's parts and run 57's bank
  views: the bank to its views 2 h 10 min (run 57; the tabulated late
  views take about 11 minutes a corner, and the graph ran the three one
  after another), the top to its global route 30 to 40 min, its detailed
  route 2 h 35 min, its report and flat tables 30 min, the three closing
  rounds with their flat tables 27, 39 and 32 min, then the hand-off
  views of both top revisions about 2 h beside the sign-off runs and own
  checks (the early views now read the parasitics again at every load,
  which made the top's three corners take 76 min side by side on a
  loaded machine). A run ends with the working session that started it;
  run 51 went on in its folder in a second session. The flow keeps no
  partial detailed route, so a stopped run repeats the route that it was
  in.
* The graph's `eco-bank` step repeats both of the ECO bank's rounds
  whenever it runs, since the rounds are phony targets of make and not
  files; a graph that goes on after a stop reruns them even when their
  databases are complete.
* A closing round goes on when its router ends with markers: run 48's
  second round ended every pass from its fifth with 111 markers that
  sign-off's DRC, LVS and routing checks and a fresh check by the router
  do not find (`runs/release.rst`). Run 51's three rounds ended at 0. The
  round should stop, or route again in a session of its own, when its
  router ends with markers.
* The top's `hclk` pin sits one M5 track from two AHB pins in the packed
  south channel, and its net has the clock tree's double spacing rule;
  run 48's route cleared its last 2 markers there only in the last pass
  that the flow allows. A free track on each side of it would take that
  risk out; it changes the top's placement, and is not made
  (`doc/integration.rst` section 9).
* Release 1.0's top (run 43) cannot be rebuilt bit for bit from its
  commit: it descends from a clock tree built while the trunk's rule was
  double width and then routed at the default width (`runs/release.rst`).
* Both levels are larger than the plan's estimates: run 51's bank has
  28,950 synthesized cells against 23,000, and the top about 32,000
  placed cells against 14,000. FILTER_COUNTERS is at 96, the low end of
  its range, for that reason (`runs/first_synthesis.rst`).
* Repeated code: `scripts/hold_views.tcl` and `scripts/flat_timing.tcl`
  list the platform's Liberty files alike and both join the nets across
  bank pins, `flow/scripts/top_clock_report.tcl` keeps its own copy
  of the clock arrival procedure of `flow/scripts/clock_arrival.tcl`, and
  in `flow/scripts/views_common.tcl` the setup table's search
  (`setup_needs`) repeats the shape of the early view's hold search
  (`early_hold_requirements`). They are left apart while run 57, which
  runs them, is in progress.
* `tabulate_setup` keys its tables by pin and edge and drops the clock
  that its path search returns: an input with setup arcs to two clocks
  would mix both clocks' points in one table. No bank input has that
  (every setup arc is to `clk`), and nothing checks for it.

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
