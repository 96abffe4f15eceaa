# moneywort-eoc

moneywort-eoc is the digital readout periphery of a 200 x 256 binary pixel matrix (50 um pitch) for a
vertex tracker layer, on IHP SG13G2 with a yield-approved subset of the kit's standard cells. It reads
one active column per cycle in each of four 50-column sub-matrices, encodes the hits in 8-pixel zones,
sorts them by time window and sends framed 32-bit words with a CRC-16 to the serializer at 133 MHz. It
is a strip 10,000 um wide under the matrix: four hardened partitions (`eoc_partition`, 17,188
synthesized cells and 3 SRAMs each) and a top (`eoc_top`) with the final concentrator, output formatter, window
generator, hit counters and an APB3 register slave.

![routed top](runs/eoc_top_final.png)

*The routed top of release 1.2 (10,000 x 816.48 um) with its four partitions (2,480 x 635.04 um each) as
abstracts and the two output buffer banks at the two ends of the band, from run 77's final database
(commit eea51e9, the databases of release 1.2). `runs/eoc_partition_final.png` shows the routed partition,
unchanged since release 1.0 (run 46).*

**Status: release 1.2 (commit c1171b0) is the hand-off. The partition is signed off (SIGNOFF PASS).
The top's sign-off ends in SIGNOFF OPEN: every check passes, slack, DRC, LVS and IR included, and the
only failure is the outline goal, listed in `signoff/pending` with the top strip's utilization; the top
is therefore not signed off. Flat timing of the hierarchy passes setup and hold in both modes and both
corners. Release 1.1 is commit 375ad71 and release 1.0 commit fa2c026.**

Release 1.2 carries RTL revision 2 (doc/plan.rst, RTL revisions), which mends two faults of the top's
RTL: a counter snapshot that a short readout reset withdrew could raise `snapshot_busy` again without a
write and let the next snapshot load an old or changing copy, and `STATUS.readout_in_reset` could
change `prdata` inside an access phase. The partition's RTL is unchanged. Flat timing now times setup
and hold in every session (before, setup only at the slow corner and hold only at the fast one), and
the views' distance from flat timing is measured for hold at the slow corner too. The top was laid out
again from its RTL; its ECO gained useful skew for single registers and sizes the top's part of paths
into the partitions' band inputs to the integration notes' tolerance, after flat timing had found one
such path 0.043 ns short (`runs/seventh_pass.rst`, runs 75 to 77).

Every ECO step of release 1.1 still runs in the flow (`flow/eco.tcl`, `flow/top/useful_skew.tcl`,
`flow/final.tcl`), so none was set aside. Release 1.1's top (runs 72 and 73) and release 1.0's (runs
45 and 46) are described in `runs/sixth_pass.rst` and `runs/fourth_pass.rst` and rebuild from their
commits; run 74 rebuilt release 1.0 from an empty build folder.

The band's pictures (`runs/band_*.png`) show release 1.0's band centre and its global-route congestion
(run 63) and the new band's centre and west bank (run 66). The pin order files `doc/pins/*.csv` give
the outline and south pins, written by `make pin-orders` from run 68's routed top, whose floorplan and
pins releases 1.1 and 1.2 keep; the north pins keep release 1.0's x positions and order, and only their
y moved with the die's north edge. Release 1.0's pin order files are those at fa2c026.

## Targets and results

Figures come from the run and commit named in the last column; the runs are in `runs/README.rst`, release
1.2's pass in `runs/seventh_pass.rst`, release 1.1's in `runs/sixth_pass.rst` and release 1.0's in
`runs/fourth_pass.rst`. Sign-off figures are those of `signoff run`, with parasitics extracted from the
routed layout. Release 1.2's figures come from run 77's databases (eea51e9): the record run and flat
timing of run 77, and `make signoff` (run 78) and the release runs at c1171b0, which rebuilt nothing.
Where a row gives a second figure, it is release 1.1's (runs 72 and 73 at 375ad71). The partition is
release 1.0's throughout, rebuilt to the same figures in run 75.

| target | specification | measured | run, commit |
|---|---|---|---|
| readout clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | slack >= 0 at sign-off | partition +0.109 ns; top +0.117 ns (release 1.1: +0.035 ns) | runs 75, 77 and 78 |
| hold at the fast corner (1.32 V, -40 C) and every other corner | slack >= 0 | partition +0.040 ns; top +0.060 ns at the fast corner and +0.141 ns at the slow one (release 1.1: +0.052 ns) | same runs |
| flat timing of the top with the partitions' netlists | slack >= 0 for setup and hold in every mode and corner | func slow: setup +0.117 ns, hold +0.141 ns; func fast: setup +2.023 ns, hold +0.039 ns; scan shift slow: +5.681 and +0.141 ns; scan shift fast: +6.854 and +0.039 ns; across a partition edge at least +0.178 ns of setup and +0.039 ns of hold. Release 1.1 timed setup only at the slow corner and hold only at the fast one (+0.035 and +0.033 ns) | `scripts/flat_timing.tcl`, runs 77 and 78 |
| the views' distance from flat timing | reported | at most 0.493 ns at setup (the partition reset input) and 0.495 ns at hold (a column input, slow corner; 0.216 ns at the fast corner); the integration notes' tolerances follow from them | `make abstract-distance`, run 77 |
| capacitance | <= 300 fF | both levels pass (top worst 297.2 fF) | sign-off, runs 77 and 78 |
| pixels per cycle | >= 1004 | 1009 | bench workload, run 78 |
| output words per cycle | >= 0.98 | 1.00 in the workload, 1.00 with a backlog of closed windows | bench workload and merge_stall, run 78 |
| latency, capture to first output word | <= 20 cycles | 16 | bench latency, run 78 |
| partition cells | about 18,000 | 17,188 synthesized (BARREL_DEPTH 12), 26,147 placed | sign-off, run 75 |
| top cells | about 11,000 | 8,150 synthesized and 18,596 placed by sign-off's count, the 1,488 north strip buffers among them (release 1.1: 8,144 and 19,045) | sign-off, run 77 |
| utilization, partition | 52% | 50.9% routed | `scripts/check_floorplan.tcl`, run 78 |
| utilization, top strip | 54% | 34.6% routed (release 1.1: 34.8%); 35.4% is the bound of a band one output buffer bank high, listed (DR-12) | `scripts/check_floorplan.tcl`, run 78 |
| die area | partition <= 1,575,000 um2; top <= 7,490,000 um2 | partition 1,574,899 um2; top 8,164,800 um2, 10,000 x 816.48 um, listed (DR-12) | sign-off goals, run 78 |
| nets across the output buffer banks at placement (west bank, centre, east bank) | reported | 49, 426, 50 (release 1.1: 51, 424, 50; release 1.0, banks at the centre: 255, 263, 265) | `scripts/band_crossing.tcl`, run 75's placement |
| channels between partitions | <= 20 um | 20 um | `scripts/check_floorplan.tcl`, run 78 |
| static IR drop | <= 1.5% per level | partition 0.073% (VDD); top 1.30% from the 20 south feed points | sign-off ir, runs 75 and 77 |
| power on the sustained workload | reported | partition 12.46 mW; top with its partitions 75.96 mW (release 1.1: 76.09 mW) | sign-off power, runs 75 and 77 |
| clock spread of the registers (slow / fast) | reported | partition 0.292 / 0.130 ns; top 0.449 / 0.184 ns with three gated groups and four registers delayed on purpose (release 1.1: 0.954 / 0.362 ns), partition clk pins 0.053 ns apart (slow) | `make clock-report`, run 78 |
| cells outside the approved list | 0 | 0 in the final netlists of both levels, fillers, ties, diodes, clock and hold buffers included | `scripts/audit_cells.tcl`, run 78 |
| scan shift through every chain, selects low | pass | pass at both levels | `scripts/scan_shift.py`, run 78 |
| four-state run after reset | no unknown output | pass | `scripts/four_state.sh`, run 78 |
| snapshot handshake and STATUS around short readout resets | pass | pass (fails on release 1.1's RTL) | `tb/snapshot_status.sh`, CI |
| bench, coverage, mutants | pass | bench runs pass; lines and branches 100%; mutants 96.7% (top, 29 of 30: `withdrawn_q` held at 0 survives, listed in `runs/seventh_pass.rst`) and 96.7% (partition) | sign-off, run 78 |
| sign-off | SIGNOFF PASS per level | partition SIGNOFF PASS; top SIGNOFF OPEN: every check passes, DRC and LVS included, and the outline goal is open (listed), so the release bars fail it on `goals` alone (releases 1.0 and 1.1 the same) | run 78 and release runs (c1171b0) |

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


## Release 1.2

Release 1.2 is commit c1171b0, RTL revision 2 on run 77's databases (built from an empty build folder on a
new machine, each stage from the commit that last changed its inputs, 8 threads). On it:

1. `make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff` in the checkout that built run 77 (run 78), which rebuilt
   nothing: partition SIGNOFF PASS, top SIGNOFF OPEN (the outline goal), every project step passed
   ("signoff: every step passed", exit 0).
2. `make NUM_THREADS=4 ABSTRACT_SOURCE=9_final handoff` in a clean clone of c1171b0 reading the same build
   folder: the 24 views of both levels and their index (`build/handoff/index.csv`, commit c1171b0, clean).
3. `signoff run signoff/NAME.toml --release --out build/release/NAME` on each level: `eoc_partition`
   SIGNOFF PASS; `eoc_top` SIGNOFF FAIL on `goals` alone (the outline, DR-12), since the release bars
   allow no open item; its DRC, LVS, slack and record passed.

The top is therefore released with its outline goal and the top strip's utilization open, as the
pending list states, and is not signed off. The build folder was empty when run 75 began; the top's ECO
rounds ran three times there (runs 75 to 77), every other stage once. A `make signoff` from an empty
build folder in a fresh clone of c1171b0 (run 79) was still running when this was written and is not
recorded.

## Running it

Required tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), and the IHP SG13G2 kit in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants`, places the
partition and checks it (`scripts/check_placed.sh`, `scripts/check_floorplan.tcl`), runs
`signoff run --early` on the placed partition and the synthesized top, and runs the reset injection
bench, the snapshot and `STATUS` bench and the partition stream check. From an empty build folder it took
23.8 minutes from a fresh clone with an empty HOME at release 1.2's commit c1171b0, beside sign-off runs
(20.5 minutes at 94beaed and 20.0 minutes at release 1.0's commit fa2c026, before the snapshot bench). These are partial runs: the design counts as signed off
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
| `make abstract-distance` | the top timed flat and against the partition's views, worst setup and hold slack per path class in four sessions |
| `make flat-timing` | `scripts/flat_timing.tcl`: the top with the partitions' netlists and SPEF, setup and hold in each mode and corner |
| `make clock-report` | `scripts/clock_report.tcl`: skew and insertion delay of each level |
| `make partition-scan-shift` | shift simulation through every chain, with every column select low |
| `make four-state` | four-state Icarus run of the top RTL: no unknown output after reset |
| `make reset-injection` | Icarus run that forces unknown and mixed bits into both handshakes after resets |
| `make snapshot-status` | `tb/snapshot_status.sh`: Icarus bench of the snapshot handshake and `STATUS` around short readout resets |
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
