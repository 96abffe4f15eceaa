# moneywort-eoc

moneywort-eoc is the digital readout periphery of a 200 x 256 binary pixel matrix (50 um pitch) for a
vertex tracker layer, on IHP SG13G2 with a yield-approved subset of the kit's standard cells. It reads
one active column per cycle in each of four 50-column sub-matrices, encodes the hits in 8-pixel zones,
sorts them by time window and sends framed 32-bit words with a CRC-16 to the serializer at 133 MHz. It
is a strip 10,000 um wide under the matrix: four hardened partitions (`eoc_partition`, about 18,000
cells and 3 SRAMs each) and a top (`eoc_top`) with the final concentrator, output formatter, window
generator, hit counters and an APB3 register slave.

![routed partition](runs/eoc_partition_final.png)

*The routed partition (2,480 x 635.04 um) after its ECO, built at commit 1c17c28: the scan buffer and the
two first-level barrel banks along the south edge, pins facing north (run 20 in runs/README.rst).*

![routed top](runs/eoc_top_final.png)

*The routed top (10,000 x 880.74 um) with the four partitions as abstracts, built with the top scripts
of commit 6ec19f4 (run 24).*

**Status: the partition is signed off, the top is not.** `signoff run signoff/eoc_partition.toml` ended
in SIGNOFF PASS (28 checks) on the routed partition, first at commit 1c17c28 (run 20) and again with
the final bench at commit b51cfa9 (run 25). The top was routed against the routed partition's views and
run through every check (runs 24 and 28). It misses setup by 0.020 ns at one clock-gate enable and the
capacitance limit at twelve pins, both listed in `signoff/pending` with their figures; every other check
passes at the top, DRC, LVS and the gate-level runs included. The full run 28 ended in SIGNOFF FAIL on a
stale pending row for `levels` alone, removed while it ran; with the committed list `levels` passes
(run 29), so the top reads SIGNOFF OPEN, not PASS. The project's own flat timing of the top with the partitions'
netlists fails in func (setup -0.107 ns, hold -0.023 ns at north column inputs of partition 2) and is
listed too. The RTL is frozen at commit 64d891b: from there on an RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`. No RTL changed in this pass; the bench did
(assertions wait for the first reset, `runs/second_pass.rst`).

`make signoff` rebuilds both levels to GDS and runs the command and the project's own scripts, but it
was not run end to end: the levels were built stage by stage, and the scripts were run one by one on
the routed databases. A later change to the top's branch of `flow/global_route.tcl` was not run again
on the partition, whose branch it leaves as it was (`runs/second_pass.rst`).

## Targets and results

Figures come from the commit named in the last column; the runs are described in `runs/`, this pass in
`runs/second_pass.rst`. Sign-off figures are those of `signoff run`, with parasitics extracted from the
routed layout.

| target | specification | measured | where, commit |
|---|---|---|---|
| readout clock, setup at slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | slack >= 0 at sign-off | partition +0.169 ns; top -0.020 ns at one clock-gate enable, listed in signoff/pending | runs 20/25 (1c17c28) and 24/28 (6ec19f4) |
| hold at fast corner (1.32 V, -40 C) | slack >= 0 | partition +0.040 ns; top +0.039 ns (worst corner +0.006 ns, slow) | same runs |
| pixels per cycle | >= 1004 | 1009 | bench workload, b51cfa9 |
| output words per cycle | >= 0.98 | 1.00 in the workload, 1.00 with a backlog of closed windows | bench workload and merge_stall, b51cfa9 |
| latency, capture to first output word | <= 20 cycles | 16 | bench latency, b51cfa9 |
| partition cells | about 18,000 | 17,188 without buffers and ties (BARREL_DEPTH 12), 25,701 placed | sign-off, run 20 |
| top cells | about 11,000 | 7,543 own without buffers and ties, plus 1,488 north strip buffers; 18,292 placed | synthesis and sign-off, run 24 |
| utilization, partition | 52% | 51.4% routed | scripts/check_floorplan.tcl, run 20 |
| utilization, top strip | 54% | 24.3% routed: missed, listed in signoff/pending (DR-12) | scripts/check_floorplan.tcl, run 24 |
| channels between partitions | <= 20 um | 20 um | scripts/check_floorplan.tcl, run 24 |
| static IR drop | <= 1.5% per level | partition 0.078%; top 1.31% (15.7 mV) from the 20 south feed points | sign-off ir, runs 20 and 24 |
| cells outside the approved list | 0 | 0 in the final netlists of both levels, fillers, ties, diodes, clock and hold buffers included | scripts/audit_cells.tcl, runs 20 and 24 |
| bench, coverage, mutants | pass | pass: 12 runs; lines and branches 100%; mutants caught 100% at the top's draw and 86.7% at the partition's, 100% in control logic at both | signoff, runs 24 and 25 |
| sign-off | SIGNOFF PASS per level | partition SIGNOFF PASS; top not reached: 27 checks pass, setup and capacitance open (listed) | runs 25, 28 and 29 |

## Running it

Required tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), and the IHP SG13G2 kit in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants`, places the
partition and checks it (`scripts/check_placed.sh`, `scripts/check_floorplan.tcl`), runs
`signoff run --early` on the placed partition and the synthesized top, and runs the reset injection
bench. From an empty build folder it
took 12.7 minutes from a fresh clone with an empty HOME at commit 735598c. These are partial runs: the design counts as signed off
only when a full `signoff run` of each level ends in SIGNOFF PASS and the project's own scripts pass.

Other targets:

| target | does |
|---|---|
| `make partition-place` | synthesis, floorplan, scan swap, grid, placement with scan stitching, report and picture of the partition |
| `make partition-cts` | the partition's clock tree with early SRAM clocks, setup and hold repair |
| `make partition-groute`, `partition-route` | global routing with repair, then fillers, detailed routing and antenna rounds |
| `make partition-eco` | timing ECO on the extracted routed partition (`PARTITION_ECO=0` skips it) |
| `make partition-final`, `partition-gds` | final database, netlist, SPEF per corner, cell audit, and the merged GDS |
| `make partition-abstract` | LEF and one Liberty view per corner, each in its own session, from the routed partition (`ABSTRACT_SOURCE`, default `9_final`) |
| `make partition-place-abstract` | the same views from the placed partition, which the top's placement reads |
| `make top-place` | the top's synthesis, floorplan, scan swap, grid and placement, against the placed partition's views |
| `make top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top's later stages against the routed partition's views (`TOP_ECO=0` skips the ECO) |
| `make signoff` | every level rebuilt to GDS, then `signoff run` of both levels and the own scripts below |
| `make flat-timing` | `scripts/flat_timing.tcl`: the top with the partitions' netlists and SPEF, each mode and corner |
| `make clock-report` | `scripts/clock_report.tcl`: skew and insertion delay of each level |
| `make partition-scan-shift` | shift simulation through every chain, with every column select low |
| `make four-state` | four-state Icarus run of the top RTL: no unknown output after reset |
| `make reset-injection` | Icarus run that forces unknown and mixed bits into both handshakes after resets |
| `make pictures` | pictures of the routed levels |
| `make model` | the Murphi models of the time-ordered merge (outside CI) |
| `tb/run.sh [test ...]` | the bench's runs in Verilator |

`build/` is a scratch folder; each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking bench, its matrix model and reference model; `model/murphi/` the merge models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | cell list and its audit, placed-design, floorplan, scan shift and four-state checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification (`plan.rst`), interface, design review, constraints, model check |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs for the project's own checks |
