# moneywort-eoc

moneywort-eoc is the digital readout periphery of a 200 x 256 binary pixel matrix (50 um pitch) for a
vertex tracker layer, on IHP SG13G2 with a yield-approved subset of the kit's standard cells. It reads
one active column per cycle in each of four 50-column sub-matrices, encodes the hits in 8-pixel zones,
sorts them by time window and sends framed 32-bit words with a CRC-16 to the serializer at 133 MHz. It
is a strip 10,000 um wide under the matrix: four hardened partitions (`eoc_partition`, about 18,000
cells and 3 SRAMs each) and a top (`eoc_top`) with the final concentrator, output formatter, window
generator, hit counters and an APB3 register slave.

![routed partition](runs/eoc_partition_final.png)

*The routed partition (2,480 x 635.04 um) after its ECO, at commit e6bdfbc: the scan buffer and the two
first-level barrel banks along the south edge, pins facing north (run 16 in runs/README.rst).*

**Status: not signed off.** Both levels have been carried through clock tree, routing and ECO to GDS
(`runs/first_pass.rst`), and `signoff run` was run on the partition in full and on the top without
its DRC, LVS and gate-level checks. `signoff/pending` lists every miss with its figure. The RTL
is frozen at commit 64d891b: from there on an RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`.

`make signoff` rebuilds both levels to GDS and runs the command and the project's own scripts, but it
was not run end to end in this pass: the levels were built stage by stage, the top against the
partition's clock-tree views, and the scripts were run one by one on the routed databases. Their
results are in `runs/first_pass.rst`: the scan shift through every chain and the four-state run pass
at both levels, the floorplan script passes with the top strip's utilization open, the cell audit
passes, and the flat timing of the top with the partitions' netlists and parasitics fails on the same
paths as sign-off.

## Targets and results

Figures come from the commit named in the last column; the runs are described in `runs/`, this pass in
`runs/first_pass.rst`. Sign-off figures are those of `signoff run`, with parasitics extracted from the
routed layout.

| target | specification | measured | where, commit |
|---|---|---|---|
| readout clock, setup at slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | slack >= 0 at sign-off | partition passes at sign-off after the ECO (flow's extraction +0.178 ns); top -0.623 ns at sign-off, listed in signoff/pending | runs 16 and 18, e6bdfbc |
| hold at fast corner (1.32 V, -40 C) | slack >= 0 | partition passes at sign-off (flow's extraction +0.014 ns); top -0.070 ns at north column inputs, listed | runs 16 and 18, e6bdfbc |
| pixels per cycle | >= 1004 | 1009 | bench workload, 64d891b |
| output words per cycle | >= 0.98 | 1.00 in the workload, 1.00 with a backlog of closed windows | bench workload and merge_stall, 64d891b |
| latency, capture to first output word | <= 20 cycles | 16 | bench latency, 64d891b |
| partition cells | about 18,000 | 17,188 without buffers and ties (BARREL_DEPTH 12), 25,362 placed | synthesis and sign-off, 64d891b |
| top cells | about 11,000 | 7,543 own without buffers and ties, plus 1,488 north strip buffers | synthesis, 64d891b |
| utilization, partition | 52% | 51.2% routed | scripts/check_floorplan.tcl, e6bdfbc |
| utilization, top strip | 54% | 23.9% routed: missed, listed in signoff/pending (DR-12) | scripts/check_floorplan.tcl, e6bdfbc |
| channels between partitions | <= 20 um | 20 um | scripts/check_floorplan.tcl, e6bdfbc |
| static IR drop | <= 1.5% per level | partition passes (0.078% on the first routed partition); top VDD 7.95% from 20 south feed points, listed | sign-off ir, runs 13, 16 and 18 |
| cells outside the approved list | 0 | 0 in the final netlists of both levels, fillers, ties, diodes, clock and hold buffers included | scripts/audit_cells.tcl, e6bdfbc |
| bench, coverage, mutants | pass | pass: 12 runs; lines and branches 100%; mutants caught 30 of 30 and 20 of 20 in control logic | signoff --only, 64d891b |
| sign-off | SIGNOFF PASS per level | not reached: the partition misses one capacitance limit (SIGNOFF OPEN with it listed); the top misses setup, hold, slew, capacitance, clock slew and IR drop and has four supply shorts, and its DRC, LVS and gate-level checks were not run | runs 16 and 18, e6bdfbc |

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
took 21.5 minutes from a fresh clone with an empty HOME at commit 30f782c. These are partial runs: the design counts as signed off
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
