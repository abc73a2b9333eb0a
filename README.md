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

![Top level after placement, banks as abstracts](runs/umq_place.png)

## Status

The RTL, its specification, the ordering models, the reference model and the
self-checking testbench are complete, and the function sign-off (lock,
design, bench, coverage, mutants) passes at both levels. Both levels are
placed within 5% of the period at the slow corner. The bank is routed with
no router violations and has a GDS (`runs/umq_bank_route.png`), and its
first whole `signoff run` passes 23 checks, DRC, LVS, equivalence and gate
simulation among them, and fails on slack, slew, VSS drop, the bank-level
mutant draw and the missing run record (`runs/bank_signoff.rst`). Its
hand-off views and the top's clock tree, routing and GDS are not done, so
nothing is signed off. The figures below come from the
runs named beside them; the function figures are from commit c843b26, the
layout figures from the commits given in `runs/index.rst`.

| Target (specification's) | Measured | Run |
|---|---|---|
| Unflagged post answered within 8 cycles | 7 cycles | bench `workload`, function sign-off at c843b26 |
| 1,000 inserts in 1,000 cycles while all banks scan | 1,000 | bench `workload`, same run |
| 1,000 unflagged posts in 1,000 cycles | 1,000 | bench `workload`, same run |
| A scan holds its bank at most 70 cycles | 70 (69 without a lent row write) | bench `workload`, same run |
| Coverage of lines and branches at least 90% | 99.6% lines, 98.9% branches | function sign-off at c843b26 |
| Mutants caught: 85% of 30, 70% of 20 in control | 90%, 90% | function sign-off at c843b26 |
| Bank setup at placement within 5% of the period (SS) | WNS -2.5 ps | run 2, bank placement |
| Top setup at placement within 5% of the period (SS) | WNS +0.2 ps, on provisional bank views | run 6, top placement |
| Bank utilization 50% at start | 49.9% | run 2, own floorplan check |
| SLVT at most 28% of cells | bank 20.5%, top 21.2% | runs 2 and 6 |
| Hold buffers under 8% of cell area | bank 4.3% (measured by hand, no own script yet) | run 5, bank global route |
| Top channels at most 10 um | 4.9 to 5.0 um | run 6 |
| No control output unknown after reset (four-state) | passes | `make xcheck` |
| Static IR drop 1.0% bank, 2.0% top | not run (a flow estimate at the top read 1.69%) | run 6 |
| Setup and hold at SS and FF with parasitics, both modes | bank: setup -20.6 ps (SS), hold -4.1 ps (FF); top not routed | run 8, bank sign-off |
| Slew, capacitance, fanout | bank: slew over 0.32 ns on up to 44 pins by at most 17 ps | run 8 |
| Bank DRC, LVS, routing, power grid | pass | run 8 |
| Bank static IR drop at most 1.0% | VDD passes, VSS 1.088% | run 8 |
| Clock skew at the bank's registers | 25.9 ps, latency 265 ps, slew 46 ps | run 8 |
| DRC, LVS, antennas, power grid | not run | |

The ordering models (`make model`) check both Murphi models in about two
minutes; `doc/ordering_model.rst` gives their scope and findings.

## Open

Each open item stands in `signoff/pending` with its figure or cause, and the
run records in `runs/` say what failed. In short:

* A scripted repair round on the bank's routed database for its setup,
  hold and slew misses, denser straps for its VSS drop, better tests for the
  bank-level mutants, its hand-off views (LEF, Liberty per corner, netlist,
  SPEF, SDC), and a passing whole `signoff run` recorded with `--record`.
* The top's clock tree, routing and GDS on the routed bank's views, with the
  bank's M6 band left open in the abstract (the stock abstract blocks all of
  M6 over the bank), and its whole `signoff run`.
* The project's own checks still to write: flat timing across the hierarchy,
  the IR sum of bank and top, clock skew and insertion delay, channel
  widths and the hold-buffer share. The scan shift simulation exists for the
  bank only. The early top check runs without the bank's Liberty, because
  the bank flow writes no typical view yet.
* Both levels are larger than the plan's estimates: the bank has about 29,000
  cells against 23,000 (die 125.9 um by 104.9 um against 110 um by 95 um) and
  the top 29,689 placed cells against 14,000, so the top die is 541.7 um by
  253.3 um. FILTER_COUNTERS is at 96, the low end of its range, for that
  reason (`runs/first_synthesis.rst`).
* The RTL is not frozen.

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
| `make check-floorplan` | the project's floorplan and scan check of the placed bank |
| `make xcheck` | four-state Icarus run: no control output unknown after reset |
| `make top-synth`, `make top-place` | the top through synthesis or placement, on the bank's views |
| `make signoff-function` | `signoff run` on function at both levels |
| `make ci` | what CI runs (`.ci/run`) |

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
