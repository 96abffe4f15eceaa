Third pass: closure of both levels
==================================

This pass starts from run 24 (top) and run 20 (partition) and works through the top's misses by class:
setup at one clock-gate enable, capacitance at twelve pins, the flat timing of the hierarchy, and the
top's register tree. Runs 30 to 36 are in the run table. All flow runs used 8 threads unless a line says
otherwise, and experiments ran on copies in a scratch folder.

Partition tree and input hold budget (run 30)
---------------------------------------------

The partition's tree had 1,528 clock buffers, every one ``sg13g2_buf_16``, and 199 dummy loads for
3,977 flops. A fanout of 8 needs about 500 leaf buffers and 120 gated roots, so most of the rest were
the H-trees' straight-run repeaters every 100 um (520 buffers drove two loads). Three trees were built
on a copy of run 20's placement::

   buffer list              distance   clock buffers   largest fanout   placed setup (slow)
   every approved buffer    100 um     1,528           8                -0.237 ns (run 20)
   sg13g2_buf_2, _4, _8     100 um     1,528           8                -0.068 ns
   every approved buffer    150 um     1,286           8                 0.000 ns
   every approved buffer    200 um     1,170           16               -0.005 ns
   sg13g2_buf_4, _8         200 um     1,170           16               +0.027 ns

At 200 um eight gated roots of the column queue drove 16 branches, over the fanout limit, so the flow
now takes 150 um. A list without ``sg13g2_buf_16`` did not change the count, since the count follows
the topology, and the tool still chose ``sg13g2_buf_16`` for half the buffers.

The flat timing of run 24 failed hold by 0.023 ns at 638 column inputs of partition 2, because the top's
trunk reached the partitions' ``clk`` pins up to 0.13 ns apart while the strip buffers feed all four
against one mean arrival. The partition's inputs from the top now take -0.1 ns as their earliest
arrival in both modes (doc/constraints.rst), so that the partition's own hold repair delays them. Hold
buffers rose from 449 to 1,224 at the tree stage.

Run 30 rebuilt the partition from synthesis with both changes::

   placed                   setup WNS 0.000 ns, TNS 0.000 ns (slow); hold WNS 0.019 ns, TNS 0.000 ns (fast)
   register arrival slow: 3977 sinks, min 2.074, mean 2.303, max 2.408, spread 0.334 ns
   routed globally          setup WNS 0.039 ns, TNS 0.000 ns (slow); hold WNS 0.030 ns, TNS 0.000 ns (fast)
   extracted 8_route        setup WNS 0.140 ns, TNS 0.000 ns (slow); hold WNS -0.015 ns, TNS -0.017 ns (fast)
   repaired                 setup WNS 0.140 ns, TNS 0.000 ns (slow); hold WNS 0.060 ns, TNS 0.000 ns (fast)
   eco routed: 0 router markers, 0 antenna nets after 1 repair rounds, no unrouted nets
   extracted                setup WNS 0.139 ns, TNS 0.000 ns (slow); hold WNS 0.037 ns, TNS 0.000 ns (fast)

The floorplan check reads 51.0% (505,514 um2 of cells, 285,714 um2 of SRAMs), the scan shift and the
cell audit pass.

Top register tree (experiments on run 24's placement)
-----------------------------------------------------

The top's registers spread over 0.82 ns at the slow corner in run 24. Three trees were built on a copy of
its placement, against the partition views of run 20::

   tree                                    spread slow / fast   balance stages   hold buffers   placed setup
   run 24 (tool's tree, leaf buffers)      0.821 / 0.677 ns     2                1,230          -0.273 ns
   leaf repeaters every 500 um             0.991 / 0.666 ns     11               1,477          +0.027 ns
   as above, -balance_levels               identical            11               1,477          +0.027 ns
   spine to 8 regional taps, one tree      1.550 / 0.758 ns     9                844            -0.027 ns
   below each tap and each clock gate

The regional design put a buffered H-tree along the band to a tap at the centre of each 1,250 um
region and let the tool build one tree below each tap and below each of the 96 clock gates. The taps
came within 0.09 ns of each other after one delay stage, but only 196 of the 3,150 sinks hang on the
taps directly; the rest sit behind clock gates, whose trees the tool builds without balancing them
against each other, and those set the spread. It was not kept. The far-leaf repeaters were kept for the
capacitance limit (below), at the cost of 0.17 ns more spread at the slow corner. A tree designed by
gated domain, with each gate's tree balanced to the others, is still open.

Capacitance and the hold chain (ECO probe on run 24's routed database)
-------------------------------------------------------------------------

The ECO was changed in four ways and tried on a copy of run 24's routed database up to the reroute:

* The trunk is balanced on the extracted wires (``flow/top/trunk_balance.tcl``). On run 24 it took the
  partitions' ``clk`` spread from 0.161 to 0.045 ns (slow) and 0.052 to 0.020 ns (fast) with four
  ``sg13g2_buf_2`` stages, and the registers from -0.336 / -0.070 ns to -0.103 / +0.032 ns after the
  partitions' registers (slow / fast).
* Nets over the capacitance limit on the extraction get a buffer halfway along. Six data nets were
  split (``wire10263`` and five more). The other six pins are clock nets: three far-leaf drivers and
  three wire buffers that repair_design had put on the far-leaf nets at the tree stage. They are left to
  the tree stage, whose far-leaf repeaters now keep those wires under 500 um.
* A load of a hold-buffer chain that lies on a setup-critical path is moved in front of the chain when
  setup gains and no hold slack through it falls under 0.06 ns. The enable of
  ``g_stream[1].u_receiver.u_head_gate`` went from -0.526 to -0.327 ns in four passes (the chain behind
  ``read_pointer_q[2]`` branches, and each pass found the next branch on the worst path)::

     bypassed: place6823/A moved in front of hold9063, setup -0.526 to -0.492 ns, hold 0.418 ns
     bypassed: fanout8113/A moved in front of hold8983, setup -0.492 to -0.387 ns, hold 0.265 ns
     bypassed: fanout8115/A moved in front of hold8585, setup -0.387 to -0.327 ns, hold 0.326 ns

  repair_timing then reached +0.055 ns, where the worst paths are the north column inputs through the
  dont_touch strip buffers (+0.06 ns), which no repair may change.
* ``size_up_worst_path`` skips dont_touch cells and stops at a port.

Two faults of the new code were found on the probe and fixed before any committed run: the path's pins
come from the endpoint backwards, and path ends from ``find_timing_paths`` go stale once the netlist
changes (a crash in ``sta::Path::vertex``); candidates are now collected by name first.

Congestion over the banks
-------------------------

Run 24's global-route congestion report names its hot spots at x = 4,975 and 5,640 um, y = 137 to 223 um,
over and just above the banks. Its guides show 328 nets crossing x = 4,600 um, the middle of the west
bank: 180 on Metal5 over the bank and 183 on Metal3 in the rows above, with the column mask and its
transfer and shadow registers, the stream receivers and the clock tree the largest groups. Placement put
the mask registers of partitions 2 and 3 (``g_mask[2]``, ``g_mask[3]`` and ``column_mask_shadow``) west of
the banks, next to the APB pins at x = 4,243 to 4,275 um, while those partitions lie east of the banks.
Moving those registers does not remove the crossing, since the 100 mask bits of partitions 2 and 3 must
cross the banks between the APB registers and the partitions in one form or another.

A copy of the top with 12 rows above the banks (instead of 20) was placed, but its tree stage stopped in
the far-leaf buffer insertion with ``RSZ-0086 metersToDbu(-2.998799992428758e-05) cannot convert negative
distances``, with the committed tree script and with run 24's alike. The cause was not found in this pass,
so the 12-row band was not judged at global route.

The cause was found later in the pass: the tool leaves its buffers where the H-tree puts them until the
next legalization, and in the lower band one branch buffer (``clkbuf_1_0_8_clk``) stood at y = -122 um,
below the die. The far-leaf insertion took its position as the start of the repeater line and the
group buffer's position from a sink behind it at y = -30 um. The 20-row band never had a buffer outside
the die, so the committed runs were not affected, but the insertion must legalize the tree first. That
change was left out of this pass, so that the top of the sign-off run matches the one measured here.

Top against the partition of run 30 (runs 32 to 35)
---------------------------------------------------

Run 32 carried run 24's placement (its stamp matched the committed inputs) through the tree, global and
detailed routing against the views of run 30, with the far-leaf repeaters::

   balance: 11 delay stages, registers -0.139 ns (slow) and 0.104 ns (fast) after the partitions' registers
   placed                   setup WNS 0.027 ns, TNS 0.000 ns (slow); hold WNS 0.017 ns, TNS 0.000 ns (fast)
   register arrival slow: 2429 sinks, min 4.360, mean 4.742, max 5.351, spread 0.991 ns
   clock buffers: 1550 (trunk and balance 56), dummy loads: 148, hold buffers: 1316
   routed globally          setup WNS 0.046 ns, TNS 0.000 ns (slow); hold WNS 0.030 ns, TNS 0.000 ns (fast)
   routed: 0 router markers, 0 antenna nets after 2 repair rounds, 2016 diodes
   extracted 8_route        setup WNS -0.767 ns, TNS -1.728 ns (slow); hold WNS -0.011 ns, TNS -0.023 ns (fast)

Global routing had no overflow. The extraction's worst path is again the enable of
``g_stream[1].u_receiver.u_head_gate`` (-0.77 ns): the receive buffer of partition 1 spreads over the rows
above the west bank, and its enable logic drives 0.09 to 0.14 pF through weak gates behind the hold chain.

The ECO of run 32 chased a moving target in the trunk balance: each stage let one branch overtake the
latest, so in twelve passes all four branches grew 0.37 ns later and the spread stayed at 0.068 ns. It
was stopped, and the balance now aims at the latest branch as it was before any stage (run 33). Run 33
then stopped in the capacitance split, which looked up ``u_config_crossing.g_mask[2].mask_transfer_q[47]``
in the database by the timer's name; the database escapes the brackets, so the pin is now found through
the timer.

Run 34 completed the ECO::

   trunk before slow: partition clk 2.972 2.885 2.936 2.894, spread 0.087 ns; registers -0.394 ns after the partitions' registers
   trunk branches slow: partition clk 2.972 3.009 2.936 2.993, spread 0.073 ns; registers -0.449 ns after the partitions' registers
   trunk branches fast: partition clk 1.187 1.223 1.172 1.210, spread 0.051 ns; registers -0.160 ns after the partitions' registers
   trunk balanced slow: partition clk 2.972 3.009 2.936 2.993, spread 0.073 ns; registers 0.011 ns after the partitions' registers
   nets split: 6
   electrical after split: 0 slew, 2 capacitance violations
   hold chains bypassed in pass 1: 3 (then 2, 1 and 1)
   repaired                 setup WNS -0.068 ns, TNS -0.268 ns (slow); hold WNS 0.060 ns, TNS 0.000 ns (fast)
   extracted                setup WNS -0.241 ns, TNS -9.960 ns (slow); hold WNS -0.014 ns, TNS -0.025 ns (fast)

One ``sg13g2_buf_2`` stage moved a branch by 0.12 ns at the slow corner and 0.06 ns at the fast one,
more than the half stage that the balance aims at, so the branches ended 0.073 ns apart at the slow
corner (0.051 ns fast) instead of 0.087 (0.029). The head gate's enable was repaired. Balancing the top's
registers to the partitions' views, four stages at the register head, moved the registers and with them
the port budgets 0.40 ns later at the slow corner, and the north column inputs, which pass a fixed strip
buffer into a partition input budgeted at 4.2 ns, then missed setup at the partition pins
(``u_partition2/col_data_i[160]`` -0.24 ns after the reroute, TNS -9.96 ns). Run 24 had passed them at
+0.06 ns only because its registers were 0.34 ns ahead of the partitions. The hold misses after the
reroute (-0.014 ns at ``g_stream[3].u_receiver.repeat_data_q``) are the new register-head stages, timed on
an estimate in the ECO. The two capacitance pins left are clock nets (``wire8145`` and ``max_length8147``,
wire buffers that the tree stage's repair put on far-leaf nets), which the split leaves alone.

Run 35 keeps the registers where the tree stage put them and balances the branches only.

Run 35 passed the column inputs at +0.416 ns of setup, but a sign-off probe of its database (``--only``
slack, electrical, clocks and the constraint checks) found hold at the same inputs 0.042 ns short at the
slow corner (``col_data_i[357]`` into ``u_partition1/col_data_i[101]``, 13 endpoints), since the
registers stood 0.45 ns ahead of the partitions there. The column inputs therefore bound the offset
from both sides: setup wants the registers early, hold wants them late, and the strip buffers between
are dont_touch. Run 36 chose the offset by measurement: stages go in front of the register head (or of
the trunk head) one at a time while the worst of setup (slow) and hold (slow and fast) at those inputs
improves, and a stage that made it worse is taken out. It stopped on taking the stage out
(``ODB-0370``, a dont_touch load), which run 37 fixed::

   column inputs: setup 0.416 ns (slow), hold 0.043 ns (slow), 0.026 ns (fast)
   column inputs with a stage before clk_register_head: setup 0.326 ns (slow), hold 0.124 ns (slow), 0.063 ns (fast)
   column inputs with a stage before clk_rebalance_3: setup 0.228 ns (slow), hold 0.213 ns (slow), 0.101 ns (fast)
   column inputs with a stage before clk_rebalance_4: setup 0.129 ns (slow), hold 0.302 ns (slow), 0.139 ns (fast)
   column inputs with a stage before clk_rebalance_5: setup 0.031 ns (slow), hold 0.391 ns (slow), 0.178 ns (fast)
   trunk balanced slow: partition clk 2.972 3.009 2.936 2.993, spread 0.073 ns; registers -0.177 ns after the partitions' registers
   repaired                 setup WNS 0.113 ns, TNS 0.000 ns (slow); hold WNS 0.060 ns, TNS 0.000 ns (fast)
   extracted                setup WNS -0.077 ns, TNS -0.077 ns (slow); hold WNS 0.040 ns, TNS 0.000 ns (fast)

After the reroute the column inputs kept +0.02 ns of setup and the worst endpoint became
``u_partition3/scan_en_i`` (-0.077 ns), the scan enable tree from its port, whose budget also counts from
the registers. The ECO had timed it at more than +0.113 ns: the new stages' nets and the rerouted nets
are timed on estimates there, and the final extraction moved port paths by about 0.1 ns and the branch to
partition 1 by 0.095 ns (its stage was legalized away from the pin buffer), so that the partitions'
``clk`` pins spread 0.181 ns at the slow corner on the final extraction, more than before the balance.
A second ECO round on run 37's extraction stopped in the balance, whose lookups do not expect stages of an
earlier round; the ECO takes one round.

Sign-off from an empty build folder (runs 38 and 40)
----------------------------------------------------

Run 38 was ``make signoff`` in a fresh clone with an empty build folder (a link to a folder of its own),
8 threads and two steps at a time, started at ``ebafdef`` at 18:56. The clone was moved forward three
times while it ran, to ``5323d30`` at 19:36 during the top's placement, to ``7276882`` at 19:47 and to
``a101363`` at 19:54, both during the top's detailed route. These commits changed only
``flow/top/trunk_balance.tcl`` and files that ``make signoff`` does not read, and the top's ECO stage, which
alone reads that file, had not started. Its partition
and top databases came out byte for byte those of runs 30 and 37 (sha256 of ``9_final.odb``).

The partition ended in SIGNOFF PASS::

   PASS  drc          3 of 3 items passed, 1720 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's sign-off failed ``grid`` in its first minute, and it was stopped during its DRC::

   FAIL  grid         6 of 7 items passed, 36 s
           fail pins: 10 supply pins are on no net of their kind (global_connect ties cells that were added late): clk_rebalance_5/VDD, clk_rebalance_5/VSS, clk_rebalance_4/VDD, clk_rebalance_4/VSS, clk_rebalance_3/VDD and 5 more

``global_connect`` skips dont_touch cells, and the balance stages are made dont_touch when they are
made. They are now joined to VDD and VSS at once. The partition's own steps of run 38 passed (scan shift,
floorplan 51.0%, cell audit, four-state).

Run 40 ran ``make signoff`` again in the same clone at ``a9ff81f``: the fix on top of ``a101363``, the
bench of ``ade15f2`` set aside so that the bench and power figures stay those that ``runs/signoff.csv``
records, and the top's sign-off step made to wait for the partition's, whose report its ``levels`` check
reads (with two steps at a time the top had been built before the partition's sign-off ended). The
partition's stages were up to date, the top was rebuilt from its ECO stage, and every step ran again. The
partition passed again, with the same figures.

The top's sign-off in run 40 failed ``slack`` only on the pending row for setup, written for run 24's
-0.020 ns, under which nothing failed any more (the flow's own extraction had read -0.077 ns at
``u_partition3/scan_en_i``; sign-off's reads it as met). It was stopped, the row was removed (``ceed2a6``),
and run 41 ran ``signoff run signoff/eoc_top.toml`` in the same clone on the databases of run 40::

   PASS  grid         7 of 7 items passed, 62 s
   OPEN  electrical   13 of 19 items passed, 89 s
   PASS  slack        36 of 36 items passed, 90 s
   PASS  clocks       16 of 16 items passed, 302 s
   PASS  power        4 of 4 items passed, 339 s
   PASS  ir           2 of 2 items passed, 453 s
   PASS  lvs          11 of 11 items passed, 525 s
   PASS  drc          3 of 3 items passed, 5171 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN eoc_top (not signed off): 29 passed; open: electrical, goals; not applicable: frozen, rebuilt, faults

Own scripts of run 40 (``make signoff``'s steps)::

   scan shift partition    SCAN SHIFT PASS (2,032 cycles)
   scan shift top          SCAN SHIFT PASS (2,466 cycles)
   four-state              PASS
   floorplan partition     FLOORPLAN CHECK PASS, utilization 51.0%
   floorplan top           FLOORPLAN CHECK PASS (1 open), utilization 24.3%
   audit partition, top    AUDIT PASS, AUDIT PASS
   flat timing             func fast +0.024 ns, scan_shift fast +0.024 ns, scan_shift slow +4.448 ns pass;
                           func slow -0.184 ns at 82 north column inputs
   clock report            top registers 5.072 ns mean, spread 1.108 ns (slow), 0.478 ns (fast);
                           partition registers 2.188 ns mean, spread 0.246 ns (slow)

The cell audit ran twice on each level: in the final stage on the whole database, fillers, ties, diodes,
clock and hold buffers included, and as a step of ``make signoff`` on the final netlist::

   audit_cells: build/eoc_partition/9_final.odb, 91614 approved cell instances, 3 allowed macro instances
   audit_cells: build/eoc_top/9_final.odb, 143149 approved cell instances, 6 allowed macro instances
   audit_cells: build/eoc_top/9_final.v, 18029 approved cell instances, 6 allowed macro instances
   sg13g2_antennanp                         2018  approved
   sg13g2_buf_16                            1423  approved
   sg13g2_sdfrbpq_1                         3028  approved
   sg13g2_slgcp_1                             96  approved
   sg13g2_tiehi                              292  approved
   sg13g2_tielo                              440  approved
   AUDIT PASS

The flat setup miss and the views' pass at the same column inputs lie 0.209 ns apart (``make
abstract-distance``): 0.04 ns from the port reference, which the flat analysis takes over every register,
and the rest from the views' scalar arcs, which do not follow the slow input slew that a ``sg13g2_buf_2``
strip buffer gives them. The partition's budget at those inputs (4.2 ns, doc/constraints.rst) leaves the
strip 0.1 ns, which the strip buffers and the views' distance exceed.

Hand-off
--------

``make handoff`` wrote the 24 views of both levels from the databases of run 40 and checked them (copies
equal their sources, clock to output falls from slow to typical to fast, each SDC reads back with the
same clocks, port delays and worst slacks)::

   handoff: 24 views of 2 levels listed in build/handoff/index.csv (commit 9fbdec171908, clean)

The top's LEF failed its first check: the top's Metal1 rails end at the west and east die edges, and the
grid generator makes the rail ends supply pins (31 for VDD and 32 for VSS). The top's LEF session now
allows those rail ends beside the TopMetal2 pins and nothing else (seen to fail on the partition's
database, whose pins lie on TopMetal1).

Before and after
----------------

=============================================  ================================  ================================
figure                                         run 24 and 28 (top), 20 (part.)   runs 38, 40 and 41
=============================================  ================================  ================================
partition sign-off                             PASS                              PASS
partition setup / hold                         +0.169 / +0.040 ns                +0.139 / +0.037 ns
partition clock buffers, hold buffers          1,600 / 732                       1,355 / 1,546
top setup at sign-off                          -0.020 ns                         +0.020 ns         
top capacitance pins over                      12 (371.2 fF)                     2 (375.6 fF, clock nets)
top hold at sign-off (worst corner)            +0.006 ns                         +0.040 ns         
flat func slow / func fast / shift fast        -0.107 / -0.023 / -0.023 ns       -0.184 / +0.024 / +0.024 ns
partition clk pins apart (slow)                0.161 ns                          0.181 ns
top register spread (slow)                     0.821 ns                          1.108 ns
=============================================  ================================  ================================

Open for the next pass
----------------------

* Capacitance at two far-leaf clock nets: the tree stage's repair puts wire buffers on the far-leaf nets,
  whose wires then extract over 300 fF. The far-leaf insertion must legalize the tree first (the
  RSZ-0086 of the 12-row copy) and place its repeaters so that no leaf wire needs a repair buffer.
* North column inputs: the partition's input budget (4.2 ns) leaves the strip 0.1 ns, and the flat run
  misses by 0.184 ns. Either stronger strip buffers (the plan asks for ``sg13g2_buf_4``, the floorplan
  places ``sg13g2_buf_2``) or a partition budget that includes the strip's measured delay and the views'
  distance, with a partition rebuild.
* The ECO's balance stages are timed on estimates, and partition 1's branch came out 0.095 ns slower after
  routing. The balance should place its stages where legalization keeps them and be checked on the
  extraction of the final stage.
* The top's register tree (1.108 ns spread at the slow corner) needs the gated subtrees balanced against
  each other.
* The 12-row band was not judged at global route, and the top strip's utilization and outline goal stay
  open (DR-12).
