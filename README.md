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
two output buffer banks at the centre of the south edge, from the release run 46 (commit fa2c026), whose
final databases are byte for byte those of run 45 (commit cb03ce4; the GDS files differ only in their
date records). `runs/eoc_partition_final.png` shows the
routed partition of the same run.*

**Status: release 1.0 (commit fa2c026) is the signed-off state: the partition is signed off, the top
is not. Release 1.1 (the top band's area recovery) is not made: at the current commit the top misses
setup by about 0.24 ns and is not signed off.**

Release 1.0: `make signoff` ran from a fresh clone with an
empty build folder and 8 threads on one commit from start to end, twice: run 45 at cb03ce4 and run 46 at
the release commit fa2c026, which differs from cb03ce4 only in the recorded sign-off figures
(`runs/signoff.csv`), the pending list and documents. The partition ends in SIGNOFF PASS (30 checks, DRC and
LVS included). The top ends in SIGNOFF OPEN: 30 checks pass, DRC, LVS, slack, capacitance and IR included,
and the only failure is the outline goal, listed in `signoff/pending`. Every project step of `make
signoff` passes at both levels: the flat timing of the hierarchy in every mode and corner, scan shift,
four-state, floorplan (with the top strip's utilization open under the pending list) and the cell audit.
Run 45's top sign-off failed its `record` check only, because `runs/signoff.csv` still held the figures
of the design before this pass (run 45's wire length came out 2.05% below the recorded one, and its
excepted endpoints two above); the figures were recorded from run 45, and run 46 repeated the whole run on
the commit that holds them.

Release 1.0's top misses the top strip's utilization (24.2% against 54%) and the outline goal derived
from it (8,807,400 um2 against 7,490,000), with 20 rows of the band above the two output buffer banks at
the centre of the south edge (DR-12, doc/plan.rst). The RTL is frozen at commit 64d891b and did not change.

Release 1.0's hand-off views (`make handoff`: GDS, LEF,
Liberty per corner, netlists with and without supplies, SPEF per corner and SDC per mode for both levels)
were written in the release run's checkout from its databases and are listed in `build/handoff/index.csv`
with the sha256 of every view and database.

### After release 1.0: the top band

The work since release 1.0 (`runs/fifth_pass.rst`) moves the output buffer banks to the two ends of the
band, the south pins to its centre, and the rows above the banks from 20 to 3 (doc/plan.rst, Top band).
The crossing at the banks fell from 255 and 265 nets (release 1.0's placement) to 51 and 50 (run 61), the
die from 10,000 x 880.74 um to 10,000 x 816.48 um (8,164,800 um2), and the top strip's utilization from
24.2% to 34.6% (run 61) and 34.7% (run 68). The partition is unchanged.

What is closed and what is open at the current commit:

- `make signoff` from an empty build folder at 4693c95 (run 61, 8 threads, 156 minutes): partition
  SIGNOFF PASS; top SIGNOFF FAIL on `slack` (-0.601 ns at the slow corner) and `record` (the recorded
  figures are release 1.0's), with the outline goal open; DRC, LVS, IR (on the new feed points) and the
  other 24 checks passed. Of the project's steps only the flat timing (func slow, the same -0.601 ns)
  failed.
- The current commit adds a leaf-level balance of the top's register tree and a second ECO round with
  hold repaired first. No `make signoff` ran at it. Run 68, the same flow on run 61's partition and
  placement (8 threads), ends at -0.236 ns (TNS -0.454 ns) and hold +0.060 ns, on the carry of one hit
  counter (`hit_count[94]`). Its ECO reads such paths as met on its own timing, and the extraction of
  the rerouted nets in the band's crowded centre reads them 0.2 to 0.35 ns slower (runs 66 to 71; not in
  the global routes of the rerouted nets, run 71). Its flat timing also misses hold by 0.006 ns at three
  top input ports, `scan_in_i[17]` among them (-0.005 ns; +0.010 ns in run 61, +0.004 ns in release
  1.0). A lower placement density (0.45, run 70) read -0.440 ns at global route against +0.079 ns, and
  was not kept.
- Not done: release 1.1 (`make handoff` and `signoff run --release` on a release commit), a `make
  signoff` of the current commit, and `runs/signoff.csv` for the new top. Release 1.0's full rebuild was
  not repeated; its top was rebuilt at fa2c026 to global route with the figures of runs 45 and 46
  (run 63).

The band's pictures (`runs/band_*.png`) show release 1.0's band centre and its global-route congestion
(run 63) and the new band's centre and west bank (run 66). The pin order files `doc/pins/*.csv` give
the new outline and south pins, written by `make pin-orders` from run 68's routed top (the current
commit's floorplan and pins); the north pins keep release 1.0's x positions and order, and only their y
moved with the die's north edge. Release 1.0's pin order files are those at fa2c026.

## Targets and results

Figures come from the run and commit named in the last column; the runs are in `runs/README.rst`, release
1.0's pass in `runs/fourth_pass.rst` and the band's in `runs/fifth_pass.rst`. Sign-off figures are those of
`signoff run`, with parasitics extracted from the routed layout. Runs 45 (cb03ce4) and 46 (fa2c026) built
the same databases. Where a row gives a second figure, it is of the top band after release 1.0: run 61
(`make signoff` at 4693c95) or run 68 (the current commit's flow from run 61's placement, 1c0c134), which
is not signed off.

| target | specification | measured | run, commit |
|---|---|---|---|
| readout clock, setup at the slow corner (1.08 V, 125 C), 5% OCV, 0.2 ns uncertainty | slack >= 0 at sign-off | partition +0.109 ns; top +0.150 ns. Band: top -0.601 ns (run 61, sign-off), -0.236 ns (run 68, the flow's extraction), open | runs 45 and 46 (cb03ce4, fa2c026); runs 61 and 68 |
| hold at the fast corner (1.32 V, -40 C) and every other corner | slack >= 0 | partition +0.040 ns; top +0.055 ns. Band: top +0.059 ns (run 61), +0.060 ns (run 68) | same runs |
| flat timing of the top with the partitions' netlists | slack >= 0 in every mode and corner | func slow +0.150 ns, func fast +0.004 ns, scan shift fast +0.004 ns, scan shift slow +4.208 ns. Band, run 61: func slow -0.601 ns, func fast and scan shift fast +0.004 ns, scan shift slow +5.884 ns, hold at `scan_in_i[17]` +0.010 ns (release 1.0: +0.004 ns). Run 68: func slow -0.236 ns, func fast and scan shift fast -0.006 ns (open: `window_strobe_i`, `scan_in_i[17]` -0.005 ns, `ser_ready_i`), scan shift slow +5.705 ns | `scripts/flat_timing.tcl`, runs 45 and 46; runs 61 and 68 |
| capacitance | <= 300 fF | both levels pass | sign-off, runs 45 and 46 |
| pixels per cycle | >= 1004 | 1009 | bench workload, runs 45 and 46 |
| output words per cycle | >= 0.98 | 1.00 in the workload, 1.00 with a backlog of closed windows | bench workload and merge_stall, runs 45 and 46 |
| latency, capture to first output word | <= 20 cycles | 16 | bench latency, runs 45 and 46 |
| partition cells | about 18,000 | 17,188 synthesized (BARREL_DEPTH 12), 26,147 placed | sign-off, runs 45 and 46 |
| top cells | about 11,000 | 7,541 own synthesized, 17,021 placed with the 1,488 north strip buffers | sign-off and `make cell-breakdown`, run 45 |
| utilization, partition | 52% | 50.9% routed | `scripts/check_floorplan.tcl`, runs 45 and 46 |
| utilization, top strip | 54% | 24.2% routed; 35.4% is the bound of this floorplan (listed, DR-12). Band: 34.6% (run 61), 34.7% (run 68), listed | `scripts/check_floorplan.tcl`, runs 45 and 46; runs 61 and 68 |
| die area | partition <= 1,575,000 um2; top <= 7,490,000 um2 | partition 1,574,899 um2; top 8,807,400 um2 (listed, DR-12). Band: top 8,164,800 um2 (10,000 x 816.48 um), listed | sign-off goals, runs 45 and 46; run 61 |
| nets across the output buffer banks at placement (west bank, centre, east bank) | reported | 255, 263, 265 (release 1.0, banks at the centre); band: 51, 424, 50, the centre cut no longer passing a macro | `scripts/band_crossing.tcl`, run 46; run 61 |
| channels between partitions | <= 20 um | 20 um | `scripts/check_floorplan.tcl`, runs 45 and 46 |
| static IR drop | <= 1.5% per level | partition 0.073% (VDD); top 1.30% from the 20 south feed points | sign-off ir, runs 45 and 46 |
| power on the sustained workload | reported | partition 12.46 mW; top with its partitions 70.97 mW | sign-off power, runs 45 and 46 |
| clock spread of the registers (slow / fast) | reported | partition 0.292 / 0.130 ns; top 0.743 / 0.329 ns, partition clk pins 0.062 ns apart (slow) | `make clock-report`, runs 45 and 46 |
| cells outside the approved list | 0 | 0 in the final netlists of both levels, fillers, ties, diodes, clock and hold buffers included | `scripts/audit_cells.tcl`, runs 45 and 46 |
| scan shift through every chain, selects low | pass | pass at both levels | `scripts/scan_shift.py`, runs 45 and 46 |
| four-state run after reset | no unknown output | pass | `scripts/four_state.sh`, runs 45 and 46 |
| bench, coverage, mutants | pass | bench runs pass; lines and branches 100%; mutants 96.7% (partition) and 100% (top) | sign-off, runs 45 and 46 |
| sign-off | SIGNOFF PASS per level | partition SIGNOFF PASS; top SIGNOFF OPEN, open: the outline goal (listed); every other check passes, DRC and LVS included. Band: partition SIGNOFF PASS, top SIGNOFF FAIL (slack, record) | run 46; run 61 |

## Release 1.0

Release 1.0 is commit fa2c026. On it, in a fresh clone with an empty build folder:

1. `make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff` (run 46, 8,826 s): partition SIGNOFF PASS, top SIGNOFF OPEN
   (outline goal), every project step passed ("signoff: every step passed", exit 0).
2. `make NUM_THREADS=4 ABSTRACT_SOURCE=9_final handoff`: the views of both levels and their index.
3. `signoff run signoff/NAME.toml --release --out build/release/NAME` on each level: `eoc_partition`
   SIGNOFF PASS; `eoc_top` SIGNOFF FAIL on `goals` (the outline, DR-12), since the release bars allow
   no open item. The verdicts and their excerpts are in `runs/fourth_pass.rst`.

The top is therefore released with its outline goal and the top strip's utilization open, as the
pending list states, and is not signed off.

## Release 1.1

Not made. Its design, the top band with the output buffer banks at the ends (`runs/fifth_pass.rst`),
misses setup at the top (-0.236 ns in run 68, the current commit's flow), so neither `make handoff` nor
`signoff run --release` ran on a release commit. Release 1.0 (fa2c026) stays the hand-off.

## Running it

Required tools: the machine's `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog, KLayout, rumur (for `make model`), and the IHP SG13G2 kit in
`$PDK_ROOT` with OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/eoc_top.toml --only lock,design,bench,coverage,mutants`, places the
partition and checks it (`scripts/check_placed.sh`, `scripts/check_floorplan.tcl`), runs
`signoff run --early` on the placed partition and the synthesized top, and runs the reset injection
bench and the partition stream check. From an empty build folder it took 20.0 minutes from a fresh clone
with an empty HOME at commit 27d2d8a (20.9 minutes at 5bd9faa and 20.0 minutes at the release commit
fa2c026, before the partition stream check; runs shared the machine each time). These are partial runs: the design counts as signed off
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
