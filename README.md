# moneywort-eoc

moneywort-eoc is the digital readout periphery of a 200 x 256 binary pixel matrix (50 um pitch) for a
vertex tracker layer, on IHP SG13G2 with a yield-approved subset of the kit's standard cells. It reads
one active column per cycle in each of four 50-column sub-matrices, encodes the hits in 8-pixel zones,
sorts them by time window and sends framed 32-bit words with a CRC-16 to the serializer at 133 MHz. It
is a strip 10,000 um wide under the matrix: four hardened partitions (`eoc_partition`, 17,188
synthesized cells and 3 SRAMs each) and a top (`eoc_top`) with the final concentrator, output formatter, window
generator, hit counters and an APB3 register slave.

![routed top](runs/eoc_top_final.png)

*The routed top of release 1.1 (10,000 x 816.48 um) with its four partitions (2,480 x 635.04 um each) as
abstracts and the two output buffer banks at the two ends of the band, from release 1.1's final database
(commit 375ad71). `runs/eoc_partition_final.png` shows the routed partition, unchanged since release 1.0
(run 46).*

**Status: release 1.1 (commit 375ad71) is the hand-off. The partition is signed off (SIGNOFF PASS).
The top's sign-off ends in SIGNOFF OPEN: every check passes, slack, DRC, LVS and IR included, and the
only failure is the outline goal, listed in `signoff/pending` with the top strip's utilization; the top
is therefore not signed off. `make signoff` from an empty build folder at 375ad71 (run 73) gave these
verdicts with every project step passed. Release 1.0 is commit fa2c026.**

Release 1.1 recovers the top band's area (`runs/fifth_pass.rst`, `runs/sixth_pass.rst`): the output
buffer banks stand at the two ends of the band, the south pins at its centre, and 3 rows instead of 20
lie above the banks (doc/plan.rst, Top band). The nets crossing the banks fell from 255 and 265
(release 1.0's placement) to 51 and 50 (run 61), the die from 10,000 x 880.74 um to 10,000 x 816.48 um
(8,164,800 um2), and the top strip's utilization from 24.2% to 34.8%. The partition did not change.

The band's top first missed setup (-0.601 ns in run 61, -0.236 ns in run 68) on paths from the register
tree into registers behind clock gates: the tool builds the gates a tree of their own, apart from the
register tree from the clock root on, and the 5% derates on both trees' 5 ns of insertion delay cost such
a path about 0.5 ns. The top's ECO now delays gated groups that miss 0.3 ns by stages in front of their
gate's clock pin while their paths out have room (`flow/top/useful_skew.tcl`), and buffers the paths
from the top's inputs to its `clk` registers to 0.18 ns of hold, since flat timing measures their budgets
from a mean arrival 0.100 ns earlier than the top's own. The final stage cuts the west bank's Metal5
straps back from the die edge, where the LEF view had shown supply pins on Metal5 (`runs/sixth_pass.rst`).

The release runs are listed under Release 1.1 below.

Release 1.0 (fa2c026) had the banks at the centre of the band and 20 rows above them; its sign-off and
release runs are in `runs/fourth_pass.rst` (runs 45 and 46). It still rebuilds from its commit: run 74,
`make NUM_THREADS=8 SIGNOFF_JOBS=1 signoff` from a fresh clone of fa2c026 with an empty build folder (195
minutes), ended in partition SIGNOFF PASS and top SIGNOFF OPEN on the outline goal, with `record` passed
against release 1.0's figures and every project step passed (`runs/sixth_pass.rst`).

The band's pictures (`runs/band_*.png`) show release 1.0's band centre and its global-route congestion
(run 63) and the new band's centre and west bank (run 66). The pin order files `doc/pins/*.csv` give
the new outline and south pins, written by `make pin-orders` from run 68's routed top, whose floorplan
and pins release 1.1 keeps; the north pins keep release 1.0's x positions and order, and only their y
moved with the die's north edge. Release 1.0's pin order files are those at fa2c026.

## Targets and results

Figures come from the run and commit named in the last column; the runs are in `runs/README.rst`, release
1.0's pass in `runs/fourth_pass.rst`, the band's in `runs/fifth_pass.rst` and release 1.1's in
`runs/sixth_pass.rst`. Sign-off figures are those of `signoff run`, with parasitics extracted from the
routed layout. Release 1.1's figures come from its release runs and runs 72 and 73 on its databases at
375ad71; where a row gives a second figure, it is release 1.0's
(runs 45 at cb03ce4 and 46 at fa2c026, the same databases). The partition is release 1.0's in both.

| target | specification | measured | run, commit |
|---|---|---|---|
| readout clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | slack >= 0 at sign-off | partition +0.109 ns; top +0.035 ns (release 1.0: +0.150 ns) | release runs and run 73 (375ad71); runs 45 and 46 |
| hold at the fast corner (1.32 V, -40 C) and every other corner | slack >= 0 | partition +0.040 ns; top +0.052 ns (release 1.0: +0.055 ns) | same runs |
| flat timing of the top with the partitions' netlists | slack >= 0 in every mode and corner | func slow +0.035 ns, func fast +0.033 ns, scan shift fast +0.033 ns, scan shift slow +5.705 ns; the top's inputs into its registers +0.069 ns or more (`scan_in_i[17]` among them; release 1.0: +0.004 ns). Release 1.0: +0.150, +0.004, +0.004 and +4.208 ns | `scripts/flat_timing.tcl`, runs 72 (5e9c79c) and 73; runs 45 and 46 |
| capacitance | <= 300 fF | both levels pass | sign-off, release runs |
| pixels per cycle | >= 1004 | 1009 | bench workload, release runs |
| output words per cycle | >= 0.98 | 1.00 in the workload, 1.00 with a backlog of closed windows | bench workload and merge_stall, release runs |
| latency, capture to first output word | <= 20 cycles | 16 | bench latency, release runs |
| partition cells | about 18,000 | 17,188 synthesized (BARREL_DEPTH 12), 26,147 placed | sign-off, release runs |
| top cells | about 11,000 | 8,144 synthesized and 19,045 placed by sign-off's count, the 1,488 north strip buffers among them (release 1.0: 7,541 own synthesized and 17,021 placed by `make cell-breakdown`) | sign-off, release runs; run 45 |
| utilization, partition | 52% | 50.9% routed | `scripts/check_floorplan.tcl`, runs 45 and 46 |
| utilization, top strip | 54% | 34.8% routed (release 1.0: 24.2%); 35.4% is the bound of a band one output buffer bank high, listed (DR-12) | `scripts/check_floorplan.tcl`, run 73; runs 45 and 46 |
| die area | partition <= 1,575,000 um2; top <= 7,490,000 um2 | partition 1,574,899 um2; top 8,164,800 um2, 10,000 x 816.48 um (release 1.0: 8,807,400 um2), listed (DR-12) | sign-off goals, release runs; runs 45 and 46 |
| nets across the output buffer banks at placement (west bank, centre, east bank) | reported | 51, 424, 50, the centre cut no longer passing a macro (release 1.0, banks at the centre: 255, 263, 265) | `scripts/band_crossing.tcl`, run 61, whose placement release 1.1 keeps byte for byte; run 46 |
| channels between partitions | <= 20 um | 20 um | `scripts/check_floorplan.tcl`, release 1.1's databases |
| static IR drop | <= 1.5% per level | partition 0.073% (VDD); top 1.30% from the 20 south feed points | sign-off ir, release runs |
| power on the sustained workload | reported | partition 12.46 mW; top with its partitions 76.09 mW (release 1.0: 70.97 mW) | sign-off power, release runs |
| clock spread of the registers (slow / fast) | reported | partition 0.292 / 0.130 ns; top 0.954 / 0.362 ns with six gated groups delayed on purpose (release 1.0: 0.743 / 0.329 ns), partition clk pins 0.074 ns apart (slow) | `make clock-report`, run 73; runs 45 and 46 |
| cells outside the approved list | 0 | 0 in the final netlists of both levels, fillers, ties, diodes, clock and hold buffers included | `scripts/audit_cells.tcl`, run 73 |
| scan shift through every chain, selects low | pass | pass at both levels | `scripts/scan_shift.py`, run 73 |
| four-state run after reset | no unknown output | pass | `scripts/four_state.sh`, run 73 |
| bench, coverage, mutants | pass | bench runs pass; lines and branches 100%; mutants 96.7% (partition) and 100% (top) | sign-off, release runs |
| sign-off | SIGNOFF PASS per level | partition SIGNOFF PASS; top SIGNOFF OPEN: every check passes, DRC and LVS included, and the outline goal is open (listed), so the release bars fail it on `goals` alone (release 1.0 the same) | run 73 and release runs (375ad71); run 46 |

## Release 1.0

Release 1.0 is commit fa2c026, with the output buffer banks at the centre of the band. On it, in a
fresh clone with an empty build folder:

1. `make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff` (run 46, 8,826 s): partition SIGNOFF PASS, top SIGNOFF OPEN
   (outline goal), every project step passed ("signoff: every step passed", exit 0).
2. `make NUM_THREADS=4 ABSTRACT_SOURCE=9_final handoff`: the views of both levels and their index.
3. `signoff run signoff/NAME.toml --release --out build/release/NAME` on each level: `eoc_partition`
   SIGNOFF PASS; `eoc_top` SIGNOFF FAIL on `goals` (the outline, DR-12), since the release bars allow
   no open item. The verdicts and their excerpts are in `runs/fourth_pass.rst`.

The top is therefore released with its outline goal and the top strip's utilization open, as the
pending list states, and is not signed off.

## Release 1.1

Release 1.1 is commit 375ad71. On it:

1. `make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff` from a fresh clone with an empty build folder (run 73,
   175 minutes): partition SIGNOFF PASS, top SIGNOFF OPEN (the outline goal), every project step passed
   ("signoff: every step passed", exit 0).
2. `make NUM_THREADS=8 ABSTRACT_SOURCE=9_final handoff`: the 24 views of both levels and their index
   (`build/handoff/index.csv`), written in a checkout of the same commit whose databases run 72 and the
   stages after it built. Run 73's final databases, netlists and DEF of both levels are byte for byte
   those (sha256), and its GDS files differ from them only in their date records (`runs/sixth_pass.rst`).
3. `signoff run signoff/NAME.toml --release --out build/release/NAME` on each level in that checkout:
   `eoc_partition` SIGNOFF PASS; `eoc_top` SIGNOFF FAIL on `goals` alone (the outline, DR-12), since the
   release bars allow no open item; its DRC, LVS, slack and record passed.

The top is therefore released with its outline goal and the top strip's utilization open, as the
pending list states, and is not signed off. Its setup slack at sign-off is +0.035 ns and its hold slack
+0.052 ns: thin, and recorded as such.


## Running it

Required tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), and the IHP SG13G2 kit in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants`, places the
partition and checks it (`scripts/check_placed.sh`, `scripts/check_floorplan.tcl`), runs
`signoff run --early` on the placed partition and the synthesized top, and runs the reset injection
bench and the partition stream check. From an empty build folder it took 20.5 minutes from a fresh clone
with an empty HOME at commit 94beaed (20.8 minutes at bc590e3 and 20.0 minutes at 27d2d8a; 20.9 minutes at
5bd9faa and 20.0 minutes at release 1.0's commit fa2c026, before the partition stream check; runs shared
the machine each time). These are partial runs: the design counts as signed off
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
| `make partition-stream` | `eoc_partition` alone against the partition stream rules of the interface specification (`tb_partition/`), with a built-in copy holding bank 0's `read_data_q[28]` at 1 that must fail |
| `make band-crossing` | `scripts/band_crossing.tcl`: nets with pins on both sides of a cut through each output buffer bank and between them, by group (`BAND_ODB`, default the placed top) |
| `make band-pictures` | `flow/band_picture.tcl`: pictures of the band's centre and banks and their global-route congestion, from the top's global-route and final databases |
| `make bank-timing` | `scripts/bank_timing.tcl`: worst setup and hold slack into and out of each output buffer bank of the routed top, extracted |
| `make model` | the Murphi models of the time-ordered merge (outside CI) |
| `tb/run.sh [test ...]` | the bench's runs in Verilator |

`build/` is a scratch folder; each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the self-checking bench, its matrix model and reference model; `model/murphi/` the merge models |
| `tb_partition/` | the partition stream check: a bench with `eoc_partition` as the design under test |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | cell list and its audit, placed-design, floorplan, scan shift, four-state, flat timing, clock report, cell breakdown and pin order scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, pending list, design descriptions |
| `doc/` | specification (`plan.rst`), interface, chip integration notes, pin order files (`doc/pins/`, generated), design review, constraints, model check |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs for the project's own checks |
