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

![Closed top (run 33), clock wires and banks as abstracts](runs/umq_route.png)

## Status

The RTL is frozen at commit 01a2e23 (the bank's last change is 11fc40e).
Later RTL changes need a reason from a report, a review or a failing test.
The die outlines are 125.874 um by 104.94 um for the bank (13,209 um2) and
528.498 um by 249.48 um for the top (131,850 um2), within the
specification's outline goals.

Closed:

* The bank partition `umq_bank`, built from the committed files (`make
  bank-final`, then `make bank-close`, runs 25 and 26), ends its whole
  `signoff run` with **SIGNOFF PASS umq_bank: 28 passed** (setup +9.96 ps,
  hold +0.29 ps). Its views, with 568 free M6 band tracks, are written from
  that database.
* The traffic-class ECO of the bank (run 32) puts the class term at each
  compare lane's match net, 64 cells in all, proven equal to the ECO's
  netlist. Its sign-off ends **SIGNOFF PASS umq_bank_eco: 29 passed**
  (setup +5.72 ps, hold +0.15 ps, 0.27% of the cells changed against 2%,
  no base cell moved). Its views are written and read back.
* The function sign-off passes at both levels; the top's mutants are
  caught at 96.7% and 95% (two survivors, argued in
  `runs/top_route.rst`).

Open:

* The top `umq` is routed, closed by one ECO round and has its GDS (run
  33). Its whole sign-off (recorded) passes 27 checks: hold in both modes,
  DRC, LVS, routing, static drop (1.69% against 2.0%), power, gate
  simulation, equivalence, coverage and mutants among them. It misses
  setup by 208.4 ps on 6 endpoints and has 21 slew and 5 capacitance
  pins over their limits, all behind nine HB1xp67 delay cells that the
  round's `repair_design` took as repeaters on long wires, because the
  delay cells were freed for hold repair before it. The round now frees
  them for hold repair alone; it has not been run again. Run 31, before
  the round, missed setup by 61.1 ps on 10 endpoints.
* Flat timing on run 33 misses setup by 324 ps (the same repeaters) and
  hold by 0.28 ps at 3 endpoints; run 31 had 88 hold misses out of the
  banks, which a timing view cannot show (it gives each output its latest
  clock to output) and which the round's delay cells mended.
* The top's ECO revision is built (`make eco-top`) and its views written.
  Its sign-off (recorded) passes 26 checks and fails the base top's slack
  and electrical, and frozen and macros, because `make eco-top` copies the
  base top's database with the base bank's abstract inside.
* `make signoff` from a clean checkout has not run to its end. A start
  this session was stopped in the bank's route so that the closure runs
  could use the cores; its graph now builds both revisions side by side
  and needs most of a working day.
* Release 1.0 is not made.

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
| Mutants caught: 85% of 30, 70% of 20 in control | bank passes (run 26); top 96.7% and 95% (survivors 6 and 100, argued) | top: CI's function sign-off at 2b86fcd |
| Outline goals: bank 13,210 um2, top 132,200 um2 | 13,209 um2; 131,850 um2 | run 26; run 30 |
| Setup and hold at SS and FF with parasitics, both modes | bank: setup +9.96 ps, hold +0.29 ps; ECO bank: +5.72 ps, +0.15 ps; top: setup -208.4 ps, hold +1.93 ps (run 31: -61.1 ps, -4.05 ps) | runs 26, 32, 33 (sign-off) |
| Slew, capacitance, fanout, DRC, LVS, power grid | bank and ECO bank pass; top: DRC, LVS, routing, grid pass, 21 slew and 5 capacitance pins over | runs 26, 32, 33 |
| Static IR drop: bank 1.0%, top 2.0%, 3% together | bank 0.42%; top 1.69% (VDD), 1.60% (VSS), bumps at 50 um a rail; together 2.11% (`make ir-sum`) | runs 26, 33 |
| Power at the workload | bank 32.33 mW; top 273.5 mW, 258.7 mW of it in the banks (SRAMs from their Liberty) | runs 26, 33 |
| M6 band: a third of the bank's M6 tracks free | 568 of 1,640 (34.6%) | run 26 (`make bank-views`, LEF check) |
| SLVT at most 28% of cells | bank 20.57%; top 20.52% | runs 26 and 33 (`make slvt-share`) |
| Hold buffers under 8% of cell area | bank 3.41% (1,412 buffers, 144.1 um2); top 1.42% (726 buffers, 73.5 um2) | runs 26 and 33 (`make hold-share`) |
| Top global route without overflow | 0 (run 18: 50,060) | run 30 |
| Top detailed route without violation | 0 after 14 passes (run 30: 127 after 10) | run 31 |
| Clock arrival: banks' registers against the top's mean | -14.1 ps (SS), -2.7 ps (FF) at worst; register skew 50.6 ps (SS), window 50 ps (`make clock-skew`, PASS) | run 33, flat sessions |
| Top channels at most 10 um | 4.896 to 5.040 um, 24 bank sides | run 33 (`make channel-width`) |
| Flat timing and IR sum across the levels | flat: setup -324.15 ps, hold -0.28 ps (3 endpoints; run 31: 88 at -22.84 ps); IR sum 2.11% | run 33 |
| Scan chains shift through the bank | 4 chains, 4,225 flops, SCAN PASS | run 26 (`make scan-shift`) |
| Scan chains shift through the top and the banks | 5 chains, 39,917 flops, SCAN PASS on the routed netlist | run 33 (`make top-scan-shift`) |
| No control output unknown after reset (four-state) | passes | `make xcheck` |
| CI under 20 minutes | 11 min 29 s on a clean clone with an empty HOME, 11 of 11 steps | CI at 57f65ee |

The ordering models (`make model`) check both Murphi models in about two
and a half minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

Each open item stands in `signoff/pending` with its figure or cause, and the
run records in `runs/` say what failed. In short:

* The top's closing round again with the delay cells held back from
  `repair_design`, then its sign-off and flat timing. Run 33 misses setup
  (-208.4 ps) and 26 slew and capacitance limits behind HB1xp67
  repeaters, and flat hold by 0.28 ps at 3 endpoints.
* The banks' timing views give each output its latest clock to output, so
  hold at the top on the views is optimistic by up to about 40 ps. The
  closing round mends this with delay cells where flat timing fails; the
  views themselves are unchanged.
* The clock root nets keep the tree builder's double spacing, and the
  round's detailed route left 822 of its own markers between them and the
  rails on M1 and M2, which sign-off's LEF-spacing check does not count.
* The top's ECO revision's sign-off on the closed top, `make signoff` from
  a clean checkout, and release 1.0.
* The bank's worst hold at sign-off is +0.29 ps at the input port
  `ins_desc[39]` against its budget; register-to-register hold was
  repaired to 6 ps in the closing round.
* Both levels are larger than the plan's estimates: the bank has 28,695
  synthesized cells against 23,000, and the top about 32,000 placed cells
  against 14,000. FILTER_COUNTERS is at 96, the low end of its range, for
  that reason (`runs/first_synthesis.rst`).
* Two of the top's mutants survive the bench (a descriptor read select
  whose error never reaches a user, and bit 31 of a 32-bit counter); the
  arguments are in `runs/top_route.rst`.

## Use

The project needs the installed `signoff` command (its verdict is the sign-off),
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD and KLayout, and the Debian
package `rumur` for `make model`.

| Command | What it does |
|---|---|
| `make sim` | builds the testbench in Verilator and runs its eleven runs |
| `make model` | checks both Murphi models (outside CI) |
| `make bank-place` | bank partition from RTL through detailed placement |
| `make bank-cts`, `make bank-route`, `make bank-final` | the bank's later stages |
| `make bank-stage-cts` (or `route`, `finish`) | one bank stage on the previous database, without make's source check |
| `make bank-close` | one ECO round on the routed bank, whose result sign-off and the views read |
| `make bank-views` | the bank's hand-off views in `build/views` (LEF, Liberty per corner, SDC, GDS, netlist, SPEF) |
| `make bank-views-early` | trial views of the placed bank, for trying the top while the bank routes |
| `make check-floorplan` | the project's floorplan and scan check of the placed bank |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-final` | the top's stages, on the bank's views |
| `make top-clock-report` | the top's clock arrival by tap and bank, one corner a run |
| `make top-picture` | picture of the routed top with its clock wires |
| `make top-spine-cut` | east-west nets against free tracks across the spine |
| `make scan-shift`, `make top-scan-shift` | scan shift simulation through the bank's chains, and through the top's with the banks joined |
| `make top-eco-round` | the top's closing round on its routed database, with delay cells where flat timing fails hold (`make top-flat-hold-tables` first) |
| `make views`, `make top-views` | hand-off views of both levels (top in `build/views_top`), each read back |
| `make signoff` | both levels and both revisions to GDS, their views, all four sign-off runs recorded, and the own checks, as a graph run side by side |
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
