Second pass: partition signed off, top rebuilt against the routed partition
===========================================================================

This record covers runs 19 to 29 of the table in ``README.rst``. Both levels were rebuilt from an empty
build folder on the RTL frozen at ``64d891b``. Thread counts were pinned: 4 for placement, clock trees,
global routing and the abstracts, 8 for detailed routing, the ECO and the final views.

Causes found in run 18 and the fixes
------------------------------------

Each fix below went into the flow before the runs of this record, with the figure that showed the
cause.

* **Output buffer A_BM slews (6.1 ns).** The top's ``pready`` is tied high, and synthesis gives every
  tie-high load one tie cell. Placement inserted ``pready``'s output buffer at the driver of that net, so
  the buffer drove all 291 tie-high loads, the two output buffer banks' ``A_BM`` pins among them, over
  up to 1,650 um. The flow's timer takes the net as a constant and never repaired it; sign-off measured
  the slew. From the placed top before the fix::

     u_output_formatter.u_buffer_odd.u_macro/A_BM[25] net pready fanout 292 driver output_pready_buffer7053 (sg13g2_buf_4) dist 1626.5 um

  ``flow/place.tcl`` now splits tie nets (``repair_tie_fanout``) before the output ports are buffered
  and stops if a tie cell still drives more than one load. After the fix each ``A_BM`` pin has its own
  ``sg13g2_tiehi`` 12 to 17 um away, and ``pready``'s buffer drives the port alone.
* **Four VDD shorts and the 7.95% VDD drop.** The band's last row ended exactly on the partitions' south
  edge, so its upper Metal1 rail overlapped the partitions' obstructions (the four shorts at y = 226.91
  um), and the grid generator cut that VDD rail under each partition. The cells of that row then reached
  VDD only from the channels, and the worst drop sat there (a clock buffer at y = 226.29 um under
  partition 2). VSS, on the other edge of the row, passed. ``flow/top/floorplan.tcl`` now leaves that
  row out.
* **Clock slew at 24 top clock pins.** The tree builder hung sparse sinks of the thin band on branch
  points far away: on a copy of the placed top, a ``sg13g2_buf_16`` drove four registers 1,256 um off at
  a 0.50 ns slew (slow corner, placement estimate). ``flow/top/cts.tcl`` now groups the sinks of each leaf
  net that lie within 150 um of each other, and gives each group more than 250 um from its driver a
  ``sg13g2_buf_8`` at its middle sink. On that copy the worst register clock slew fell to 0.19 ns at the
  slow corner with 57 buffers, and no pin stayed over 0.2 ns.
* **Partition capacitance (311.8 fF).** The ECO stage now runs ``repair_design`` with 10% margins on the
  extracted wires before timing repair (3 nets, 2 buffers).
* **Views the top's tree was balanced to.** The top is now placed against views of the placed partition
  (ideal clocks at both levels, ``abstract_place``), and its clock tree, routing and sign-off use views
  of the routed partition. The clock tree stage stops if the two LEF views differ; they were equal.
* **Global routing slew margin** 30 instead of 20, as tried on a copy of an earlier partition.

Two makes run side by side raced on a content stamp (``mv: cannot stat approved.stamp.new``); the
stamp's temporary file now carries the shell's process number. Two makes whose targets share a stale
stage also ran that stage twice at once; the partition's placement was then rebuilt alone.

Partition (runs 19 and 20)
--------------------------

Placement, clock tree and global routing gave the same figures as runs 9 to 16 within a few ps: placed
-0.046 ns (ideal clocks), clock tree -0.237 ns, global route +0.052 ns setup and +0.037 ns hold. Detailed
routing took 13 minutes on 8 threads, with 21 antenna nets after the first route closed by one diode
round (31 diodes).

The ECO stage crashed first in OpenSTA's fanout count (``sta::CheckFanouts::check``, signal 11); the
electrical counts now leave fanout out. Its second run gave::

   routed                   setup WNS 0.069 ns, TNS 0.000 ns (slow); hold WNS -0.021 ns, TNS -0.036 ns (fast)
   electrical before repair: 0 slew, 0 capacitance violations
   setup repair             setup WNS 0.170 ns, TNS 0.000 ns (slow); hold WNS -0.021 ns, TNS -0.036 ns (fast)
   repaired                 setup WNS 0.170 ns, TNS 0.000 ns (slow); hold WNS 0.031 ns, TNS 0.000 ns (fast)
   extracted (9_final)      setup WNS 0.169 ns, TNS 0.000 ns (slow); hold WNS -0.007 ns, TNS -0.007 ns (fast)

A probe of ``--only electrical,slack`` on a copy of that database confirmed both: capacitance passed
(nothing failed under its pending row, which was removed) and hold failed by 7.5 ps at the scan
buffer's ``A_DIN[11]``, the same figure as the flow's extraction. The reroute of the ECO had taken that
endpoint from +0.031 to -0.007 ns, so the ECO's hold margin is now 0.06 ns (run 20)::

   hold repair              setup WNS 0.170 ns, TNS 0.000 ns (slow); hold WNS 0.045 ns, TNS 0.000 ns (fast)
   repaired                 setup WNS 0.170 ns, TNS 0.000 ns (slow); hold WNS 0.061 ns, TNS 0.000 ns (fast)
   eco: 229 new, resized or moved cells, 426 nets rerouted
   eco routed: 0 router markers, 0 antenna nets after 1 repair rounds, no unrouted nets
   extracted                setup WNS 0.169 ns, TNS 0.000 ns (slow); hold WNS 0.040 ns, TNS 0.000 ns (fast)
   audit_cells: build/eoc_partition/9_final.odb, 90304 approved cell instances, 3 allowed macro instances

``signoff run signoff/eoc_partition.toml --record -j 4`` at ``1c17c28`` (27 minutes)::

   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        36 of 36 items passed, 228 s
   PASS  lvs          11 of 11 items passed, 400 s
   PASS  clocks       10 of 10 items passed, 665 s
   PASS  routing      6 of 6 items passed, 712 s
   PASS  gatesim      2 of 2 items passed, 896 s
   PASS  rtl          6 of 6 items passed, 1335 s
   PASS  ir           2 of 2 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1538 s
   PASS  mutants      2 of 2 items passed, 1604 s
   figures: ... cell_area_um2=5.1079e+05 wire_length_um=1.8793e+06 power_mw=12.549 period_ns=7.5 setup_slack_ns=0.169 hold_slack_ns=0.040002
   SIGNOFF PASS eoc_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The project's own scripts on the same database:

============================================  ==============================================================
script                                        result
============================================  ==============================================================
``scripts/scan_shift.py``                     PASS: 4 chains, no column select high in 2,032 shift cycles
``scripts/check_floorplan.tcl`` (final)       PASS: utilization 51.4% (target 52%), 3,977 scan flops, 8 of 8 scan ports
``scripts/clock_report.tcl``                  registers 2.255 ns mean, 0.360 ns spread (slow); 0.998 ns, 0.157 ns (fast)
``scripts/audit_cells.tcl`` (final netlist)   PASS: 25,701 approved cell instances, 3 SRAMs
============================================  ==============================================================

Top placement, clock tree and global routing (runs 21 to 23)
------------------------------------------------------------

The top was placed against the placed partition's views (run 21). From ``5_place.rpt``::

   placement parasitics   setup WNS 0.163 ns, TNS 0.000 ns (slow); hold WNS -0.188 ns, TNS -3.420 ns (fast)
   cells 12406, cell area 292516 um2, macro area 192533 um2, utilization 20.3%
   global-route parasitics setup WNS -0.001 ns, TNS -0.001 ns (slow); hold WNS -0.200 ns, TNS -4.616 ns (fast)

Its clock tree was built against the routed partition's views (insertion 2.326 ns slow, 1.042 ns fast).
Balanced at the slow corner alone, the top's registers came 0.203 ns after the partitions' registers at
the fast corner, and the partitions' outputs through the dont_touch strip buffers (``ts_tag_o``) missed
hold by 0.03 ns against port budgets that follow the top's registers, with no way for repair to reach
them. The balance now brings the mean of the slow and fast gaps to zero (run 22)::

   clock leaf buffers: 56
   balance: 11 delay stages, registers -0.124 ns (slow) and 0.166 ns (fast) after the partitions' registers
   placed                   setup WNS 0.026 ns, TNS 0.000 ns (slow); hold WNS 0.011 ns, TNS 0.000 ns (fast)
   register arrival slow: 2429 sinks, min 4.464, mean 4.804, max 5.284, spread 0.821 ns
   partition clk arrival slow: 4 pins, min 2.606, mean 2.610, max 2.614, spread 0.008 ns; with insertion 4.936 ns, registers -0.132 ns apart
   register arrival fast: 2429 sinks, min 2.079, mean 2.459, max 2.756, spread 0.677 ns
   partition clk arrival fast: 4 pins, min 1.255, mean 1.258, max 1.260, spread 0.005 ns; with insertion 2.300 ns, registers 0.159 ns apart

The delay stages went onto the trunk, whose delay scales with the corner more than the register tree's
wire-heavy branches do, so the corners still differ by 0.29 ns; the split halves the fast corner's gap
and costs the slow corner 0.1 ns. The register tree's spread of 0.82 ns (slow) is the top's largest
timing cost left, and was not worked on in this pass.

Global routing with 0.3 of Metal3 held back reached -0.015 ns after two repair rounds, but its last
incremental route stopped::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report named 8 gcells, each one horizontal track over, all above the output buffer banks
near the centre (x = 4,975 to 4,982 um and 5,638 to 5,645 um, y = 137 to 223 um). The top now keeps
0.2 of Metal3 (run 23)::

   Total          2164821        248001           11.46%             0 /  0 /  0
   global route             setup WNS -0.929 ns, TNS -18.969 ns (slow); hold WNS -0.159 ns, TNS -6.958 ns (fast)
   repair round 1           setup WNS -0.189 ns, TNS -0.409 ns (slow); hold WNS 0.027 ns, TNS 0.000 ns (fast)
   repair round 2           setup WNS -0.015 ns, TNS -0.030 ns (slow); hold WNS 0.031 ns, TNS 0.000 ns (fast)
   cells added by repair: 576
   routed globally          setup WNS -0.001 ns, TNS -0.001 ns (slow); hold WNS 0.031 ns, TNS 0.000 ns (fast)

That change lies in the top's branch of ``flow/global_route.tcl``. The partition's global route was not
run again for it: its content stamp was written anew by hand and its database kept, since the
partition's branch is unchanged. A build from an empty folder runs it again.

Top routed, ECO and first sign-off of this pass (run 24)
--------------------------------------------------------

Detailed routing (8 threads) left no marker; 65 antenna nets after the first route took two diode rounds
(2,014 diodes with the 1,915 beside the partition pins). The extraction read -0.526 ns, almost all of it
one clock-gate enable in a receive buffer (``g_stream[1].u_receiver.u_head_gate``), whose path runs
through eight hold buffers on a shared register output and then three weak gates driving 0.085 to
0.143 pF of rerouted wire. The ECO stage ran at the top for the first time::

   routed                   setup WNS -0.526 ns, TNS -3.540 ns (slow); hold WNS -0.032 ns, TNS -0.104 ns (fast)
   electrical before repair: 0 slew, 12 capacitance violations
   electrical after repair: 0 slew, 12 capacitance violations
   setup repair             setup WNS 0.050 ns, TNS 0.000 ns (slow); hold WNS -0.032 ns, TNS -0.104 ns (fast)
   repaired                 setup WNS 0.061 ns, TNS 0.000 ns (slow); hold WNS 0.037 ns, TNS 0.000 ns (fast)
   eco: 100 new, resized or moved cells, 210 nets rerouted
   extracted (9_final)      setup WNS -0.020 ns, TNS -0.020 ns (slow); hold WNS 0.037 ns, TNS 0.000 ns (fast)
   audit_cells: build/eoc_top/9_final.odb, 143390 approved cell instances, 6 allowed macro instances

The ECO's ``repair_design`` repaired nothing that the extraction showed: it times on wire-load models
(EST-0027), so the twelve capacitance misses stayed. They are the nets of ``wire*`` buffers that the
1,000 um wire limit had placed (up to 0.37 pF), and three clock nets driving the new leaf buffers from
1,200 um away (0.30 to 0.33 pF).

``signoff run signoff/eoc_top.toml -j 6`` on this database, every check, against the partition's run 20::

   PASS  structure    7 of 7 items passed, 18 s
   PASS  crossings    8 of 8 items passed, 35 s
   FAIL  electrical   13 of 20 items passed, 86 s
           fail pending/slew/*: nothing fails under the pending row eoc_top:electrical:slew/*: remove the row
           fail capacitance/func/slow_1p08V_125C: 12 pins over; worst wire10263/X 371.2 fF (at most 300), wire8145/X 360.9 fF (at most 300)
   FAIL  slack        35 of 37 items passed, 87 s
           fail pending/hold/*: nothing fails under the pending row eoc_top:slack:hold/*: remove the row
           fail setup/func/slow_1p08V_125C: -0.020018 ns (at least 0), g_stream[1].u_receiver.read_pointer_q[2]$_DFF_PN0_/Q to g_stream[1].u_receiver.u_head_gate.u_gate/GATE; 1 of 7972 endpoints miss
   FAIL  routing      6 of 7 items passed, 326 s
           fail pending/shorts: nothing fails under the pending row eoc_top:routing:shorts: remove the row
   PASS  rtl          6 of 6 items passed, 506 s
   PASS  lvs          11 of 11 items passed, 514 s
   PASS  power        4 of 4 items passed, 545 s
   FAIL  clocks       16 of 17 items passed, 616 s
           fail pending/slew/*: nothing fails under the pending row eoc_top:clocks:slew/*: remove the row
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed, 700 s
   FAIL  gatesim      0 of 24 items passed, 726 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: concentrator.sv:488: Assertion failed in eoc_tb.dut.u_u_partition2.u_concentrator: 'assert' failed.
   FAIL  ir           2 of 3 items passed, 790 s
           fail pending/drop/VDD: nothing fails under the pending row eoc_top:ir:drop/VDD: remove the row

So the fixes of this pass closed the A_BM slews, the shorts, the VDD drop, the clock slews and the hold
misses. ``structure`` and ``crossings`` pass with the entries of run 18.

The gate-level runs are new at the top. Each failed at 19 ns, before the bench's first reset: the bench
keeps both resets high for four APB periods at the start, so that the reset synchronizers shift in ones
and their outputs then fall, which is the only way that flops behind a closed clock gate see a reset in
a netlist. During those cycles the partitions, simulated as RTL inside the top's netlist, see their
synchronized reset high while their state is whatever the simulator's random or all-ones start gave
it, and the concentrator's credit assertion, which holds only from a reset state on, fired. The bench
now switches the design's assertions off at time zero and on once both resets are asserted, and fails
a run in which they were never switched on (seen to fail on a copy of the bench without the switch:
``ERROR cycle 3767: the design's assertions were never switched on``). ``signoff run --only gatesim`` on
the same netlists then passed 24 of 24. The partition's run 20 used the bench before this change; it was
run again on the new bench (run 25).

The project's own scripts on this database: scan shift PASS (19 chains, no select high in 2,466
cycles), four-state PASS, floorplan check PASS with the top strip's utilization open (24.3%), cell audit
PASS, and flat timing::

   FLAT TIMING FAIL: func slow, setup WNS -0.107 ns, TNS -0.720 ns, 15 violating endpoints, crossing WNS -0.107 ns, clk arrival spread 0.984 ns (negative slack)
   FLAT TIMING FAIL: func fast, hold WNS -0.023 ns, TNS -4.274 ns, 638 violating endpoints, crossing WNS -0.023 ns, clk arrival spread 0.477 ns (negative slack)
   FLAT TIMING PASS: scan_shift slow, setup WNS 4.154 ns, TNS 0.000 ns, 0 violating endpoints, crossing WNS 26.493 ns, clk arrival spread 0.984 ns
   FLAT TIMING FAIL: scan_shift fast, hold WNS -0.023 ns, TNS -4.274 ns, 638 violating endpoints, crossing WNS -0.023 ns, clk arrival spread 0.477 ns (negative slack)

The flat hold misses are north column inputs of partition 2 into its column queue, through the
dont_touch strip buffers, which no repair at the top may touch; sign-off against the partition's views
passes them. The clock report after routing puts the partitions' registers 0.107 to 0.252 ns after the
top's mean at the slow corner and within 0.025 ns of it at the fast corner: the routed trunk is slower
than its placement estimate, by about 0.3 ns at the slow corner.

A second top build that did not route (runs 26 and 27)
------------------------------------------------------

To close the twelve capacitance pins, the top's wire length limit went from 1,000 to 700 um (placement
and global routing), and the clock leaf buffers of the tree stage got repeaters at most 500 um apart
between the tree's driver and each far group (the three clock nets over 0.30 pF drove their leaf buffer
from 1,200 um away). Placement and the clock tree ran (hold +0.007 ns, setup +0.060 ns after the tree),
but global routing did not finish:

* Run 26: the first route left 8 gcells one track over on Metal3 and Metal5, in two columns above the
  output buffer banks (x = 4,507 and 5,638 um), and the stage stopped (GRT-0116).
* Run 27, with 0.1 instead of 0.15 held back above Metal3 at the top: the first route and both repair
  rounds were clean (+0.055 ns setup, +0.030 ns hold after round 2), but the last incremental route
  after the final electrical repair stopped on 7 gcells one track over near the banks (GRT-0232). The
  same route with ``-allow_congestion``, meant to leave up to 20 such gcells to the detailed router,
  stopped with the same message, so that option does not reach the incremental router.

Each attempt cost about half an hour of global routing, so the top's scripts went back to their state
of run 24 (``git checkout 6ec19f4`` for ``flow/top.mk``, ``flow/top/cts.tcl`` and
``flow/global_route.tcl``), and the database of run 24, kept aside, was put back; ``make top-gds`` then
found every stage up to date. The twelve capacitance pins and the one setup endpoint of run 24 stay
open. What run 27 showed for the next pass: the last repair's legalization pushes cells into the same
few gcells above the banks that every top build has crowded, so the congestion there should be met in
the floorplan (a soft blockage over those columns or more rows above the banks) rather than by the
router's adjustments.

Probes on a copy of run 24's routed top, for the next pass
----------------------------------------------------------

Two changes to the ECO stage were tried on a copy of ``8_route.odb`` and its extraction, with the
stage script copied outside the repository; neither is in ``flow/``:

* ``estimate_parasitics -placement`` ahead of the ECO's ``repair_design``: the placement estimate put
  none of the twelve nets over 270 fF (the limit less the 10% margin), so nothing was repaired. The
  estimate sits well under the extraction on these nets.
* A buffer halfway along each net that the extraction puts over the limit: all twelve were split and the
  count fell to 0 on the restored parasitics, but two of the twelve are clock nets, and their extra
  stage moved the clock under the port budgets, so setup repair ended at -0.354 ns (north column inputs
  of partition 1) and hold at -0.198 ns. The hand sizing then stopped on a dont_touch strip buffer
  (ODB-0368): ``size_up_worst_path`` in ``flow/eco.tcl`` does not skip dont_touch cells, which the
  committed ECO never met because its worst path lay elsewhere. Data nets can be split in the ECO; the
  clock nets need their repeaters in the clock tree stage, as in run 26.

Final sign-off of the top (run 28)
----------------------------------

``signoff run signoff/eoc_top.toml --record -j 8`` on run 24's database, with the new bench and the
partition's run 25 beside it (95 minutes, 5,685 s of them in ``drc``)::

   PASS  structure    7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed, 302 s
   PASS  bench        16 of 16 items passed, 493 s
   PASS  rtl          6 of 6 items passed, 493 s
   PASS  lvs          11 of 11 items passed, 541 s
   PASS  gatesim      24 of 24 items passed, 574 s
   PASS  ir           2 of 2 items passed, 625 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  drc          3 of 3 items passed, 5685 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row eoc_top:levels: remove the row
   figures: ... cell_area_um2=3.9001e+05 wire_length_um=1.8359e+06 power_mw=69.565 period_ns=7.5 setup_slack_ns=-0.020018 hold_slack_ns=0.006018
   SIGNOFF FAIL eoc_top (not signed off): 27 passed; failed: levels; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

``slack`` and ``electrical`` read OPEN: their only misses are the setup endpoint and the twelve
capacitance pins, each under its pending row. ``levels`` failed only on its pending row, which the run
had read at its start and which was removed while it ran, since the partition's run is PASS on the same
GDS and RTL. ``signoff run --only levels,electrical,slack`` with the committed pending list (run 29)
gave ``PASS levels``, ``OPEN electrical`` and ``OPEN slack``. A full run with this pending list reads
SIGNOFF OPEN unless another check changes; that run was not made. ``power_mw`` (69.6 mW) counts each
partition copy with its own run's power.

Open, in order, for the next pass
---------------------------------

* The top's twelve capacitance pins: repeaters in the clock tree stage for the far leaf groups (run 26)
  and a split of the extracted data nets in the ECO, once the top's last incremental global route no
  longer crowds the gcells above the output buffer banks (runs 26 and 27).
* The top's one setup endpoint: the hold buffers on the shared output of ``read_pointer_q[2]`` and the
  ECO's setup margin against its reroute; ``size_up_worst_path`` must skip dont_touch cells.
* The routed trunk: partition 1's clk pin is 0.13 ns earlier than the others' at the slow corner, and
  the trunk as a whole about 0.3 ns slower than its estimate; re-balancing after routing would take the
  flat setup misses at partition 1's column inputs. The flat hold misses at partition 2's inputs need
  more hold margin on the partition's inputs, which is a partition change.
* The top register tree's spread of 0.82 ns at the slow corner.
* ``make signoff`` end to end from an empty build folder.
