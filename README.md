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

![Routed top (run 31), clock wires and banks as abstracts](runs/umq_route.png)

## Status

The RTL is frozen at commit 01a2e23 (the bank's last change is 11fc40e).
Later RTL changes need a reason from a report, a review or a failing test.
The die outlines are 125.874 um by 104.94 um for the bank (13,209 um2) and
528.498 um by 249.48 um for the top (131,850 um2), within the
specification's outline goals.

Closed: the bank partition `umq_bank` is built from the committed files
(`make bank-final`, then `make bank-close`, runs 25 and 26 on this
machine) and its whole `signoff run`, recorded in `runs/signoff.csv`, ends
**SIGNOFF PASS umq_bank: 28 passed** (setup +9.96 ps, hold +0.29 ps, DRC,
LVS, equivalence, gate simulation, static drop, coverage and mutants among
them). Its views, with the abstract's 568 free M6 band tracks, are written
from that database. The function sign-off passes at both levels.

Open: the top `umq` is placed, has its own clock trunk, and globally
routes with no overflow on the closed bank's views (run 30). Its detailed
route ends with no violation (run 31, 14 passes) once the power grid's
rail stacks are one cut wide and the clock trunk keeps its double spacing
at the default width; run 30 had stopped at 127 violations on the
double-width trunk. Its GDS is written; the flow's final report reads
setup -61.1 ps, hold -7.78 ps and 32 slew misses. The routed top's
sign-off run and the own checks of flat timing, IR sum, clock arrival
and top scan shift on it have not run yet; its channels, hold share and
SLVT share pass. The traffic-class ECO's cones are now proven equal to the ECO
netlist, and its sign-off passes equivalence, RTL and gate simulation, but
misses setup by 101.6 ps, frozen placement and the 2% cell share (run 29,
`runs/eco_bank.rst`). `make signoff` has not yet run from a clean
checkout: a start this session was stopped after the bank's route, since
the top could not route within it. `signoff/pending` lists every open
item with its figure. The figures below come from the runs named beside
them; `runs/index.rst` gives each run's commit.

| Target (specification's) | Measured | Run |
|---|---|---|
| Unflagged post answered within 8 cycles | 7 cycles | bank sign-off, run 26 (bench `workload`) |
| 1,000 inserts in 1,000 cycles while all banks scan | 1,000 | same run |
| 1,000 unflagged posts in 1,000 cycles | 1,000 | same run |
| A scan holds its bank at most 70 cycles | 70 | same run |
| Coverage of lines and branches at least 90% | bank passes (run 26); top 99.6% and 98.9% | top: CI's function sign-off at f0ddc6b |
| Mutants caught: 85% of 30, 70% of 20 in control | bank passes (run 26); top 90% and 90% | top: CI's function sign-off at f0ddc6b |
| Outline goals: bank 13,210 um2, top 132,200 um2 | 13,209 um2; 131,850 um2 | run 26; run 30 |
| Setup and hold at SS and FF with parasitics, both modes | bank: setup +9.96 ps, hold +0.29 ps; top: no sign-off run yet (flow's final report -61.1 ps setup, -7.78 ps hold) | runs 26, 31 |
| Slew, capacitance, fanout, DRC, LVS, power grid | bank passes; top not run | run 26 |
| Static IR drop: bank 1.0%, top 2.0%, 3% together | bank passes; top not run | run 26 |
| Power at the workload | bank 32.33 mW (SRAMs from their Liberty) | run 26 |
| M6 band: a third of the bank's M6 tracks free | 568 of 1,640 (34.6%) | run 26 (`make bank-views`, LEF check) |
| SLVT at most 28% of cells | bank 20.57%; top 20.59% | runs 26 and 31 (`make slvt-share`) |
| Hold buffers under 8% of cell area | bank 3.41% (1,412 buffers, 144.1 um2); top 1.20% (611 buffers, 62.4 um2) | runs 26 and 31 (`make hold-share`) |
| Top global route without overflow | 0 (run 18: 50,060) | run 30 |
| Top detailed route without violation | 0 after 14 passes (run 30: 127 after 10) | run 31 |
| Clock arrival: banks' registers against the top's mean | -4.0 to -4.6 ps (SS), +9.7 to +10.3 ps (FF), placement estimates | run 23 (`make top-clock-report`) |
| Top channels at most 10 um | 4.896 to 5.040 um, 24 bank sides | run 31 (`make channel-width`) |
| Flat timing and IR sum across the levels | written, not run: the top is not routed | |
| Scan chains shift through the bank | 4 chains, 4,225 flops, SCAN PASS | run 26 (`make scan-shift`) |
| Scan chains shift through the top and the banks | 5 chains, 39,917 flops, SCAN PASS on the placed top of run 22 | run 22 (`make top-scan-shift`) |
| No control output unknown after reset (four-state) | passes | `make xcheck` |
| CI under 20 minutes | 18 min 42 s on a clean clone, 11 of 11 steps | CI at f0ddc6b |

The ordering models (`make model`) check both Murphi models in about two
and a half minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

Each open item stands in `signoff/pending` with its figure or cause, and the
run records in `runs/` say what failed. In short:

* The routed top's whole sign-off in both modes (the flow's final report
  reads setup -61.1 ps and hold -7.78 ps), then its own checks of flat
  timing, IR sum, clock arrival and top scan shift on the routed netlist.
* The traffic-class ECO in the layout: its cones are proven equal, but
  the patch puts five gates behind the base's lane compare on the path to
  the descriptor SRAM address, which misses setup by 101.6 ps after two
  rounds that changed 3.59% of the cells (limit 2%) and moved 47 base hold
  buffers. The patch must put the class term at each lane's compare
  result. Its views and the top's ECO revision (`make eco-top`, whose
  netlist is the base top's) wait for it.
* `make signoff` from a clean checkout, and release 1.0.
* The bank's worst hold at sign-off is +0.29 ps at the input port
  `ins_desc[39]` against its budget; register-to-register hold was
  repaired to 6 ps in the closing round, for the 4 to 6 ps by which flat
  timing has found hold inside a block worse than alone.
* Both levels are larger than the plan's estimates: the bank has 28,695
  synthesized cells against 23,000, and the top about 32,000 placed cells
  against 14,000. FILTER_COUNTERS is at 96, the low end of its range, for
  that reason (`runs/first_synthesis.rst`).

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
| `make signoff` | every level to GDS, the bank's views, both sign-off runs recorded, and the own checks |
| `make own-checks` | the project's own checks beside the sign-off (see `flow/own_checks.mk`) |
| `make eco-tree`, `make eco-sim` | the traffic-class ECO's tree and bench |
| `make eco-synth`, `make eco-cones`, `make eco-bank` | the ECO's synthesis, its cones copied into the routed bank and proven, and its two ECO rounds |
| `make eco-cones-check` | the edited bank against the ECO netlist at every register input and port, by simulation and proof |
| `make eco-count`, `make eco-views`, `make eco-top` | the ECO's cell count, its bank views and the top's ECO revision |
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
