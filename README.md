# moneywort-eoc

moneywort-eoc is the digital readout periphery of a 200 x 256 binary pixel matrix (50 um pitch) for a
vertex tracker layer, on IHP SG13G2 with a yield-approved subset of the kit's standard cells. It reads
one active column per cycle in each of four 50-column sub-matrices, encodes the hits in 8-pixel zones,
sorts them by time window and sends framed 32-bit words with a CRC-16 to the serializer at 133 MHz. It
is a strip 10,000 um wide under the matrix: four hardened partitions (`eoc_partition`, 17,188
synthesized cells and 3 SRAMs each) and a top (`eoc_top`) with the final concentrator, output formatter, window
generator, hit counters and an APB3 register slave.

![routed top](runs/eoc_top_final.png)

*The routed top (10,000 x 880.74 um) with its four partitions (2,480 x 635.04 um each) as abstracts and the
two output buffer banks at the centre of the south edge, from the sign-off run 40 (commit a9ff81f).
`runs/eoc_partition_final.png` shows the routed partition of the same run.*

**Status: the partition is signed off, the top is not.** `make signoff` ran from a fresh clone with an
empty build folder and 8 threads (run 38, started at commit ebafdef and moved forward to a101363 before
the top's ECO stage, the only stage that the later commits changed). The partition ended in SIGNOFF PASS
(30 checks, DRC and LVS included). The top's sign-off stopped at its first failure in that run: ten supply
pins of the new trunk balance stages were on no net, because `global_connect` skips dont_touch cells. After
the fix the same clone ran `make signoff` again at commit a9ff81f (run 40), which rebuilt the top from its
ECO stage and ran every step again. Its partition passed again; its top sign-off failed `slack` only on
the pending row for setup, written for run 24's -0.020 ns, under which nothing failed any more, and was
stopped. With that row removed (commit ceed2a6), the top's sign-off of run 40's databases (run 41) ended
in `SIGNOFF OPEN eoc_top (not signed off): 29 passed; open: electrical, goals`, DRC and LVS included.
`make signoff` itself ended with the flat timing step failed (below).

The top's remaining misses are listed in `signoff/pending` with their figures and causes: the
capacitance limit at two far-leaf clock nets (375.6 and 356.8 fF against 300 fF), the top strip's
utilization (24.3% against 54%) and the outline goal derived from it, which no floorplan with a band one
output buffer bank high can meet (DR-12, doc/plan.rst). The project's flat timing of the hierarchy passes
hold in both modes and fails setup in functional mode by 0.184 ns at the north column inputs, which
sign-off against the partition's views passes; the cause is in `signoff/pending` and the distance between
the two analyses in `doc/integration.rst`. The RTL is frozen at commit 64d891b and did not change in this
pass. The bench gained directed sections for the surviving mutants (runs/mutants.rst); they were set aside
for the sign-off run, whose recorded figures are those of the earlier bench, and come back after it.

The hand-off views (`make handoff`: GDS, LEF, Liberty per corner, netlists with and without supplies,
SPEF per corner and SDC per mode for both levels) were written from the databases of run 40, built at
a9ff81f, and listed in `build/handoff/index.csv` at commit 9fbdec1 with the sha256 of every view and
database. The pin order files `doc/pins/*.csv` come from the same top database (`make pin-orders`).

Release 1.0 was not made: the top is not signed off, no `make signoff` ran from an empty build folder on
one commit from start to end, and `signoff run --release` was not run.

## Targets and results

Figures come from the run and commit named in the last column; the runs are in `runs/README.rst`, this
pass in `runs/third_pass.rst`. Sign-off figures are those of `signoff run`, with parasitics extracted from
the routed layout.

| target | specification | measured | run, commit |
|---|---|---|---|
| readout clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | slack >= 0 at sign-off | partition +0.139 ns; top +0.020 ns | partition runs 38 (ebafdef) and 40 (a9ff81f); top run 41 (ceed2a6, databases of run 40) |
| hold at the fast corner (1.32 V, -40 C) and every other corner | slack >= 0 | partition +0.037 ns; top +0.040 ns | same runs |
| flat timing of the top with the partitions' netlists | slack >= 0 in every mode and corner | func fast +0.024 ns, scan shift fast +0.024 ns and slow +4.448 ns pass; func slow -0.184 ns at 82 north column inputs (listed, cause in signoff/pending) | `scripts/flat_timing.tcl`, run 40 (a9ff81f) |
| capacitance | <= 300 fF | partition passes; top 2 pins over, worst 375.6 fF on two far-leaf clock nets (listed) | runs 40 and 41 |
| pixels per cycle | >= 1004 | 1009 | bench workload, run 40 (a9ff81f) |
| output words per cycle | >= 0.98 | 1.00 in the workload, 1.00 with a backlog of closed windows | bench workload and merge_stall, run 40 |
| latency, capture to first output word | <= 20 cycles | 16 | bench latency, run 40 |
| partition cells | about 18,000 | 17,188 synthesized (BARREL_DEPTH 12), 26,267 placed | sign-off, run 40 |
| top cells | about 11,000 | 7,541 own synthesized, 18,029 placed with the 1,488 north strip buffers | sign-off and `make cell-breakdown`, run 40 |
| utilization, partition | 52% | 51.0% routed | `scripts/check_floorplan.tcl`, run 40 |
| utilization, top strip | 54% | 24.3% routed; 35.6% is the bound of this floorplan (listed, DR-12) | `scripts/check_floorplan.tcl`, run 40 |
| die area | partition <= 1,575,000 um2; top <= 7,490,000 um2 | partition 1,574,899 um2; top 8,807,400 um2 (listed, DR-12) | sign-off goals, runs 40 and 41 |
| channels between partitions | <= 20 um | 20 um | `scripts/check_floorplan.tcl`, run 40 |
| static IR drop | <= 1.5% per level | partition 0.084% (VDD); top 1.28% from the 20 south feed points | sign-off ir, runs 40 and 41 |
| power on the sustained workload | reported | partition 12.31 mW; top with its partitions 68.90 mW | sign-off power, runs 40 and 41 |
| clock spread of the registers (slow / fast) | reported | partition 0.246 / 0.135 ns; top 1.108 / 0.478 ns, partition clk pins 0.181 ns apart (slow) | `make clock-report`, run 40 |
| cells outside the approved list | 0 | 0 in the final netlists of both levels, fillers, ties, diodes, clock and hold buffers included | `scripts/audit_cells.tcl`, run 40 |
| scan shift through every chain, selects low | pass | pass at both levels | `scripts/scan_shift.py`, run 40 |
| four-state run after reset | no unknown output | pass | `scripts/four_state.sh`, run 40 |
| bench, coverage, mutants | pass | 12 runs pass; lines and branches 100%; mutants 86.7% (partition) and 100% (top) at run 40's bench, 96.7% and 100% with the bench of 8ac09cf (runs/mutants.rst) | sign-off, run 40; `--only` runs after it |
| sign-off | SIGNOFF PASS per level | partition SIGNOFF PASS; top SIGNOFF OPEN, open: capacitance at two clock nets and the outline goal (listed); every other check passes, DRC and LVS included | runs 38, 40 and 41 |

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
took 20.9 minutes from a fresh clone with an empty HOME at commit 8ac09cf, while sign-off runs shared the
machine (12.7 minutes alone at 735598c). These are partial runs: the design counts as signed off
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
| `make signoff` | every level rebuilt to GDS, then `signoff run` of both levels and the own scripts below, two steps at a time (`SIGNOFF_JOBS`), each step's log and pass or fail marker in `build/signoff/steps/` |
| `make handoff` | the hand-off views of both levels from their final databases into `build/handoff/`, with a generated index (`index.csv`) |
| `make pin-orders` | the north and south pin order files `doc/pins/*.csv` from the routed top |
| `make cell-breakdown` | `scripts/cell_breakdown.tcl`: placed instances of each level by class |
| `make abstract-distance` | the top timed flat and against the partition's views, worst slack per path class |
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
| `scripts/` | cell list and its audit, placed-design, floorplan, scan shift, four-state, flat timing, clock report, cell breakdown and pin order scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification (`plan.rst`), interface, chip integration notes, pin order files (`doc/pins/`, generated), design review, constraints, model check |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs for the project's own checks |
