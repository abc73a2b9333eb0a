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

![Top level after placement, banks as trial abstracts](runs/umq_place.png)

## Status

The RTL is frozen at commit 01a2e23 (the bank's last change is 11fc40e).
Later RTL changes need a reason from a report, a review or a failing test.
The die outlines at the freeze are 125.874 um by 104.94 um for the bank
(13,209 um2) and 528.498 um by 245.16 um for the top (129,567 um2), within
the specification's outline goals.

The function sign-off (lock, design, bench, coverage, mutants) passes at
both levels. The bank is routed from the frozen RTL and has a GDS
(`runs/umq_bank_route.png`) and hand-off views; its whole `signoff run`,
recorded in `runs/signoff.csv`, passes 24 checks, DRC, LVS, equivalence,
gate simulation, static drop and bank mutants among them, and misses on one
setup endpoint by 0.54 ps and one M4 short that the router left
(`runs/bank_second_pass.rst`). The top is placed on trial bank views, and
its clock tree is open: three trials left 190 ps to 270 ps of spread along
the spine (`runs/top_cts.rst`). Nothing is signed off yet. The figures
below come from the runs named beside them; `runs/index.rst` gives each
run's commit.

| Target (specification's) | Measured | Run |
|---|---|---|
| Unflagged post answered within 8 cycles | 7 cycles | bank sign-off, run 15 (bench `workload`) |
| 1,000 inserts in 1,000 cycles while all banks scan | 1,000 | same run |
| 1,000 unflagged posts in 1,000 cycles | 1,000 | same run |
| A scan holds its bank at most 70 cycles | 70 | same run |
| Coverage of lines and branches at least 90% | bank 100% and 99.4% (run 15); top 99.6% and 98.9% | top: CI's function sign-off at f0ddc6b |
| Mutants caught: 85% of 30, 70% of 20 in control | bank 100% and 90% (run 15); top 90% and 90% | top: CI's function sign-off at f0ddc6b |
| Bank setup at placement within 5% of the period (SS) | WNS +0.8 ps | run 9 |
| Top setup at placement within 5% of the period (SS) | WNS +3.3 ps, on trial bank views | run 13 |
| Outline goals: bank 13,210 um2, top 132,200 um2 | 13,209 um2; top 129,567 um2 (placed) | run 15; run 13 |
| Spine cut under 80% of its tracks | 42% at the selector, 50% at the busiest cut | run 13 (`make top-spine-cut`) |
| Setup and hold at SS and FF with parasitics, both modes | bank: setup -0.54 ps on 1 of 9,138 endpoints, hold +1.5 ps | run 15 |
| Slew, capacitance, fanout | bank passes | run 15 |
| Bank DRC, LVS, power grid | pass | run 15 |
| Bank routing | one M4 short at key SRAM 0 | run 15 |
| Bank static IR drop at most 1.0% | VDD 0.43%, VSS 0.41% | run 15 |
| Power at the workload | bank 32.4 mW (SRAMs from their Liberty) | run 15 |
| SLVT at most 28% of cells | bank passes its own floorplan check; top 21.65% | run 9 (`make check-floorplan`); run 13 (`scripts/slvt_share.tcl`) |
| Hold buffers under 8% of cell area | bank 7.87% (4,779 buffers, 348.4 um2); top not routed | run 12 (`scripts/hold_share.tcl`) |
| Top channels at most 10 um | 4.896 to 5.040 um | run 13 (`scripts/channel_width.tcl`) |
| Flat timing, IR sum 3%, skew across levels | own checks written, not run: the top is not routed | |
| Scan chains shift through the routed bank | 4 chains, 4,225 flops, SCAN PASS | run 12 (`make scan-shift`) |
| No control output unknown after reset (four-state) | passes | `make xcheck` |
| Top timing, DRC, LVS, IR drop | not run: the top's clock tree is open | |
| CI under 20 minutes | 18 min 42 s on a clean clone, 11 of 11 steps | CI at f0ddc6b |

The ordering models (`make model`) check both Murphi models in about two
and a half minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

Each open item stands in `signoff/pending` with its figure or cause, and the
run records in `runs/` say what failed. In short:

* The bank's last setup endpoint (-0.54 ps) and its one M4 short need a
  repair round on the routed database. The router reroutes every net after
  any change, so that round costs a full detailed route of about an hour.
* The top's clock tree: the stock tree spreads the spine's registers over
  190 ps or more and clocks the gated flops about 200 ps early. The next
  trial builds a balanced trunk along the spine and joins the bank clock
  pins at a node that leads by the banks' insertion delay. The top's
  routing, GDS, views and whole sign-off wait for it.
* The own checks (flat timing, IR sum, clock skew, channel widths,
  hold-buffer share, SLVT share) are written, each with a fault. The hold,
  SLVT, channel and IR faults were seen to fail; flat timing and clock skew
  and their faults need the routed top's netlist and SPEF and have not run
  on final inputs. The bank's hold share, 7.87%, is close to its 8% limit.
  The scan shift simulation covers the bank only.
* `make signoff` is written and has not yet run from a clean checkout. The
  traffic-class ECO exists as a patch with its bench, sign-off
  configurations and cell counter, but its layout step waits for a closed
  base.
* The bank's M6 band leaves 507 of its 1,640 M6 tracks free (30.9%), short
  of the third in the specification's floorplan section, because the band's
  straps block 13 tracks each.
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
| `make bank-views` | the bank's hand-off views in `build/views` (LEF, Liberty per corner, SDC, GDS, netlist, SPEF) |
| `make check-floorplan` | the project's floorplan and scan check of the placed bank |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make top-synth`, `make top-place`, `make top-cts`, `make top-final` | the top's stages, on the bank's views |
| `make top-spine-cut` | east-west nets against free tracks across the spine |
| `make signoff` | every level to GDS, the bank's views, both sign-off runs recorded, and the own checks |
| `make own-checks` | the project's own checks beside the sign-off (see `flow/own_checks.mk`) |
| `make eco-tree`, `make eco-sim` | the traffic-class ECO's tree and bench |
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
