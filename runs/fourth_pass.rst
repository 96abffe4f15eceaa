Fourth pass: the top's last misses and release 1.0
==================================================

This pass starts from run 40 (both levels) and its sign-off (run 41), which left the top open on the
capacitance of two far-leaf clock nets and failed the project's flat timing by 0.184 ns at 82 north column
inputs. Runs 42 and 44 are probes of the top's tree stage on run 40's placement; runs 45 and 46 are ``make
signoff`` from an empty build folder, each on one commit (run 43 was stopped twice before the top). Flow
runs used 8 threads unless a line says otherwise.

Capacitance at the far clock nets (run 42)
------------------------------------------

The two pins of run 41, ``wire8145/X`` (375.6 fF) and ``max_length8147/X`` (356.8 fF), drive tree nets, not
leaf nets: ``max_length8147`` sits beside ``delaybuf_15_clk`` and drives the leaf buffers
``clkbuf_leaf_9_clk`` and ``clkbuf_leaf_10_clk`` 1,217 and 1,362 um away, and ``wire8145`` drives
``clkbuf_leaf_2_clk`` and ``clkbuf_leaf_3_clk`` 1,162 and 1,283 um away (Manhattan distance). Both are
buffers that the tree builder's ``-repair_clock_nets`` put at the driver's end of a long wire. The far-leaf step of the tree stage
looked only at drivers named ``clkbuf_*``, so the ``delaybuf_*`` cells and the wire buffers were never
repeated. Their nets were estimated at 0.24 pF after the tree stage and extracted at 0.376 and 0.357 pF.

The tree stage now takes every buffer of the clock network as a driver (a walk from ``clk`` and ``pclk``
through buffers and clock gates, plus every ``clkbuf_*``), and legalizes the tree before it, which also
removes the cause of the RSZ-0086 stop of the 12-row band (an unlegalized tree buffer at y = -122 um). Run
42 ran the changed tree stage on a copy of run 40's placement against run 40's partition views, with 4
threads::

   clock network buffers: 1421
   leaf buffer: 2 of the sinks of wire8145, up to 1284 um from it, 2 repeaters
   leaf buffer: 1 of the sinks of max_length8147, up to 1227 um from it, 2 repeaters
   leaf buffer: 1 of the sinks of max_length8147, up to 1372 um from it, 2 repeaters
   clock leaf buffers: 117                                  (84 in run 40)
   placed                   setup WNS 0.021 ns, TNS 0.000 ns (slow); hold WNS 0.020 ns, TNS 0.000 ns (fast)
   clock buffers: 1582 (trunk and balance 55), dummy loads: 148, hold buffers: 940   (1,316 in run 40)

With the capacitance limit lowered to 0.15 pF to list the heaviest nets, the largest clock net after the
tree stage is estimated at 0.18 pF (``clkbuf_0_u_final_concentrator.spare_clk``), against 0.24 pF for the
two nets of run 40 (0.376 and 0.357 pF extracted, a ratio of up to 1.56). The capacitance row was removed
from ``signoff/pending`` before run 43, since a row under which nothing fails fails sign-off.

North column inputs in flat timing
----------------------------------

The partition alone met its worst column input path with +0.19 ns at its budget of 4.2 ns, and flat
timing read the same path at -0.184 ns (run 40), 0.37 ns worse. The path in flat timing starts from the
port reference (the register nearest the mean arrival of all registers, 5.109 ns) under the late derate
and ends at a partition register whose clock comes through the top's trunk under the early derate. The
trunk takes about 3.1 ns to the partition's ``clk`` pin at the slow corner, so the 5% on-chip variation
each way costs 0.31 ns that the partition alone never sees; the strip buffer and its wire take 0.11 ns
against the 0.1 ns that the budget left them. Four hold buffers at the input (0.40 ns at the slow corner)
are the partition's own repair of its -0.1 ns input hold budget and are in both analyses.

The partition's views read the same inputs 0.209 ns better than flat timing (``make abstract-distance``,
run 40). Their setup arc at ``col_data_i[160]`` is 0.514 ns (fall), between the partition's own path with
its derates (2.26 ns of data less 2.06 ns of capture clock plus 0.41 ns of setup, 0.61 ns) and without
them (0.39 ns): the views leave out about 0.1 ns of the on-chip variation inside the partition. The
third pass put this distance down to the scalar arcs and the strip buffer's slew; the derates are the
larger part.

The partition's budget at ``col_data_i`` and ``col_fast_or_i`` is now 4.6 ns: 4.1 ns at the top port, 0.11
ns for the strip buffer and its wire, 0.31 ns for the on-chip variation of the top's clock path to the
partition's pin, and 0.08 ns for the spread of the four ``clk`` pins (doc/constraints.rst). At 4.2 ns, 31
of the 1,335 column-input endpoints of run 40's partition had less than 0.35 ns of slack, the worst
+0.19 ns. The north input strip buffers are now ``sg13g2_buf_4``, the partition's driving cell and the
plan's choice, in place of ``sg13g2_buf_2``.

Top register tree: where the spread comes from
----------------------------------------------

The top's register arrivals were grouped by the number of far-leaf repeaters between ``clk`` and the
register, on the tree stages of run 40 and of run 42 (placement estimate, slow corner)::

   far-leaf repeaters     run 40: registers, mean (min to max) ns     run 42: registers, mean (min to max) ns
   0                      551, 4.655 (4.360 to 4.710)                  45, 4.319 (4.251 to 4.371)
   1                      632, 4.669 (4.447 to 4.847)                 257, 4.555 (4.451 to 4.622)
   2                      104, 4.732 (4.679 to 5.074)                  88, 4.621 (4.567 to 4.722)
   3                      970, 4.801 (4.617 to 5.211)                 530, 4.594 (4.429 to 4.879)
   4                       60, 4.858 (4.821 to 5.087)                 125, 4.613 (4.582 to 5.189)
   5                      100, 5.001 (4.895 to 5.202)                 282, 4.983 (4.746 to 5.171)
   6                       12, 5.082 (5.024 to 5.351)                 520, 4.926 (4.763 to 5.154)
   7 to 10                                                            582, 4.84 to 5.13 (4.761 to 5.315)
   all                    2,429, 4.742, spread 0.991                 2,429, 4.775, spread 1.064

The repeaters are added after the tree builder has balanced its tree, and each adds about 0.1 ns on its
branch, so the registers behind most of them arrive last. The gated registers (2,308) and the ungated
(121) overlap within this spread.

Register tree balance (run 44)
------------------------------

The tree stage now gives the shallow branches delay stages after the repeaters
(``flow/top/register_balance.tcl``). Every clock buffer and clock gate of the register tree carries the
latest register arrival of its subtree. From the roots down, a node whose subtree ends earlier than the
latest register of the tree, less the stages already put above it, by one stage or more gets that many
``sg13g2_buf_2`` stages in front of its clock input (0.13 ns a stage at the slow corner), so a whole early
subtree is delayed once at its highest node. A second round after legalization adds what the first one's
estimate missed. The trunk balance then takes fewer stages in front of the register head, since the
registers come later.

Run 44 ran the tree stage with the balance on a copy of run 40's placement, against run 40's partition
views, with 3 threads::

   register tree balance: 2429 registers, latest 4.257 ns (slow), 144 stages of sg13g2_buf_2
   register tree balance: 2429 registers, latest 4.317 ns (slow), 45 stages of sg13g2_buf_2
   hold repaired            setup WNS 0.000 ns, TNS 0.000 ns (slow); hold WNS 0.030 ns, TNS 0.000 ns (fast)
   placed                   setup WNS 0.005 ns, TNS 0.000 ns (slow); hold WNS 0.013 ns, TNS 0.000 ns (fast)
   register arrival slow: 2429 sinks, min 4.389, mean 4.718, max 4.817, spread 0.428 ns
   register arrival fast: 2429 sinks, min 2.068, mean 2.316, max 2.425, spread 0.358 ns
   clock buffers: 1576 (trunk and balance 49), dummy loads: 148, hold buffers: 561

===================================  ====================  ====================  ====================
tree stage on run 40's placement     run 40                run 42 (repeaters)    run 44 (and balance)
===================================  ====================  ====================  ====================
register spread, slow / fast         0.991 / 0.666 ns      1.064 / 0.657 ns      0.428 / 0.358 ns
register mean, slow                  4.742 ns              4.775 ns              4.718 ns
clock buffers (trunk and balance)    1,550 (56)            1,582 (55)            1,576 (49)
hold buffers                         1,316                 940                   561
placed setup / hold                  +0.027 / +0.017 ns    +0.021 / +0.020 ns    +0.005 / +0.013 ns
===================================  ====================  ====================  ====================

The spreads are placement estimates of the tree stage; the routed figures of the same design are those of
run 45 below.

Sign-off from an empty build folder (runs 43, 45 and 46)
--------------------------------------------------------

Each run was ``make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff`` in a fresh clone with an empty build folder (a
link to a folder of its own), on one commit that did not move while it ran. Run 43 was started at
``53d8fdb`` and again at ``e02d35f`` and stopped both times within ten minutes, during the partition's
placement and tree stages: first to take the capacitance row out of the pending list, then to add the
register tree balance of run 44. Neither reached the top.

Run 45 ran at ``cb03ce4`` from 23:08 to about 01:40 (the top's DRC ran beside other runs). The partition::

   placed                   setup WNS -0.024 ns, TNS -0.148 ns (slow); hold WNS 0.000 ns, TNS 0.000 ns (fast)
   routed globally          setup WNS 0.045 ns, TNS 0.000 ns (slow); hold WNS 0.033 ns, TNS 0.000 ns (fast)
   extracted 8_route        setup WNS 0.072 ns, TNS 0.000 ns (slow); hold WNS 0.004 ns, TNS 0.000 ns (fast)
   repaired                 setup WNS 0.134 ns, TNS 0.000 ns (slow); hold WNS 0.060 ns, TNS 0.000 ns (fast)
   eco routed: 0 router markers, 0 antenna nets after 1 repair rounds, no unrouted nets
   extracted                setup WNS 0.108 ns, TNS 0.000 ns (slow); hold WNS 0.040 ns, TNS 0.000 ns (fast)
   SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults

At 4.6 ns the partition's column inputs closed at the tree stage with 1,194 hold buffers (1,224 in run
30). The top::

   register tree balance: 2429 registers, latest 3.730 ns (slow), 118 stages of sg13g2_buf_2
   register tree balance: 2429 registers, latest 3.729 ns (slow), 65 stages of sg13g2_buf_2
   placed                   setup WNS 0.001 ns, TNS 0.000 ns (slow); hold WNS 0.017 ns, TNS 0.000 ns (fast)
   clock buffers: 1731 (trunk and balance 56), dummy loads: 148, hold buffers: 189
   routed globally          setup WNS 0.054 ns, TNS 0.000 ns (slow); hold WNS 0.027 ns, TNS 0.000 ns (fast)
   extracted 8_route        setup WNS -0.300 ns, TNS -2.016 ns (slow); hold WNS -0.051 ns, TNS -0.509 ns (fast)
   electrical before repair: 0 slew, 4 capacitance violations
   trunk balanced slow: partition clk 2.846 2.900 2.842 2.894, spread 0.057 ns
   nets split: 4
   electrical after split: 0 slew, 0 capacitance violations
   repaired                 setup WNS 0.110 ns, TNS 0.000 ns (slow); hold WNS 0.060 ns, TNS 0.000 ns (fast)
   eco routed: 0 router markers, 0 antenna nets after 1 repair rounds, no unrouted nets
   extracted                setup WNS 0.072 ns, TNS 0.000 ns (slow); hold WNS 0.055 ns, TNS 0.000 ns (fast)

The four nets over the capacitance limit on the extraction were data nets (``wire8894``, ``place5609``,
``wire8918``, ``wire8742``), which the ECO split; no clock net was over. The top's sign-off passed 29
checks, DRC and LVS included, and failed ``record``::

   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        36 of 36 items passed, 95 s
   FAIL  record       18 of 20 items passed, 0 s
           fail excepted_endpoints: 1940, recorded as 1938 (within 0.02)
           fail wire_length_um: 1.7888e+06, recorded as 1.8262e+06 (within 3.65e+04)

``runs/signoff.csv`` held the figures of run 40. The new tree, strip buffers and partition budget moved the
top's wire length by 2.05% and its excepted endpoints by two, and every other figure lay within 2% (the
top's power rose from 69.86 to 70.97 mW, the partition's setup slack fell from +0.139 to +0.109 ns). The
figures of both levels were recorded from run 45's databases with ``signoff run ... --only
size,design,structure,placement,parasitics,electrical,slack,corners,bench,routing,exceptions,clocks,constrained,power,ir,levels,goals,record
--record`` in a second clone of ``cb03ce4`` that read run 45's build folder, and committed in ``fa2c026``
with the pending list and documents. No build input changed.

The project's steps of run 45 all passed::

   scan shift partition    SCAN SHIFT PASS (2,032 cycles)
   scan shift top          SCAN SHIFT PASS (2,466 cycles)
   four-state              FOUR STATE PASS
   floorplan partition     FLOORPLAN CHECK PASS (0 open), utilization 50.9%
   floorplan top           FLOORPLAN CHECK PASS (1 open), utilization 24.2%
   audit partition, top    AUDIT PASS, AUDIT PASS
   flat timing             func slow setup +0.150 ns, func fast hold +0.004 ns,
                           scan_shift fast hold +0.004 ns, scan_shift slow setup +4.208 ns
   clock report            top registers 5.092 ns mean, spread 0.743 ns (slow), 0.329 ns (fast);
                           partition registers 2.188 ns mean, spread 0.292 ns (slow);
                           partition clk pins 2.834 to 2.896 ns (slow)

The flat timing's worst setup is a top register path (+0.150 ns); the north column inputs have +0.176 ns
(-0.184 ns in run 40). Its worst hold is ``scan_in_i[17]`` into a top register (+0.004 ns), whose port
reference in the flat run is the mean of every register, 0.074 ns earlier at the fast corner than the top's
registers that sign-off uses (+0.060 ns there).

The top's ``signoff run --release`` ran beside the sign-off on run 45's databases, with its own output
folder, and failed ``goals`` (the outline) and ``record`` (as above); DRC passed in 629 s.

Run 46 ran at ``fa2c026``, which differs from ``cb03ce4`` only in ``runs/signoff.csv``, the pending list and
documents, from 00:57. Its final databases, netlists and extractions are byte for byte those of run 45
(sha256 of ``9_final.odb`` and ``9_final.v`` of both levels); the GDS files and the SPEF files differ only
in their date records (compared record by record, and line by line without ``*DATE``). The partition ended
in SIGNOFF PASS again, and every project step passed with the figures of run 45. The top's sign-off, now
against the recorded figures::

   PASS  drc          3 of 3 items passed, 4968 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN eoc_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults

``make signoff`` ended at 03:24 after 8,826 s with "signoff: every step passed" and exit 0.

The cell audit of run 46, in the final stage on the whole database (fillers, ties, diodes, clock and hold
buffers included) and as a step of ``make signoff`` on the final netlists::

   audit_cells: build/eoc_partition/9_final.odb, 91847 approved cell instances, 3 allowed macro instances
   audit_cells: build/eoc_top/9_final.odb, 143863 approved cell instances, 6 allowed macro instances
   audit_cells: build/eoc_partition/9_final.v, 26147 approved cell instances, 3 allowed macro instances
   audit_cells: build/eoc_top/9_final.v, 17021 approved cell instances, 6 allowed macro instances
   sg13g2_antennanp                         2002  approved
   sg13g2_buf_16                            1393  approved
   sg13g2_sdfrbpq_1                         3030  approved
   sg13g2_slgcp_1                             96  approved
   sg13g2_tiehi                              292  approved
   sg13g2_tielo                              440  approved
   AUDIT PASS

Release 1.0 (run 46)
--------------------

The release commit is ``fa2c026``. In the checkout of run 46, after ``make signoff``:

``make NUM_THREADS=4 ABSTRACT_SOURCE=9_final handoff`` wrote and checked the 24 views of both levels::

   handoff: 24 views of 2 levels listed in build/handoff/index.csv (commit fa2c0264e2a6, clean)

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran on each level, the partition's
beside the top's build and the top's beside the top's sign-off::

   SIGNOFF PASS eoc_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 8.8074e+06 (at most 7.49e+06) [open: ... (DR-12, doc/plan.rst); run 45]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL eoc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The release bars allow no open item, so the outline goal fails the top's release run, as the pending list
says it is open. Both release runs note that the kit's extra DRC rules were not run ("this is a release of
over 10,000 cells"): their DRC ran 590 KLayout rules, where the sign-off runs of ``make signoff`` ran 862
(the top's took 5,524 s in run 45). Release 1.0 is named by its commit, fa2c026; the repository holds
no tag for it.

Before and after
----------------

=============================================  ================================  ================================
figure                                         runs 40 and 41                    runs 45 and 46
=============================================  ================================  ================================
partition sign-off                             PASS                              PASS
partition setup / hold                         +0.139 / +0.037 ns                +0.109 / +0.040 ns
partition placed cells, hold buffers           26,267 / 1,546                    26,147 / 1,455
top sign-off                                   OPEN (capacitance, outline)       OPEN (outline)
top setup / hold at sign-off                   +0.020 / +0.040 ns                +0.150 / +0.055 ns
top capacitance pins over                      2 (375.6 fF, clock nets)          0
top placed own cells, hold buffers             18,029 / 1,664                    17,021 / 604
flat func slow / func fast / shift fast        -0.184 / +0.024 / +0.024 ns       +0.150 / +0.004 / +0.004 ns
north column inputs, flat setup                -0.184 ns                         +0.176 ns
partition clk pins apart (slow)                0.181 ns                          0.062 ns
top register spread (slow / fast)              1.108 / 0.478 ns                  0.743 / 0.329 ns
top power on the workload                      69.86 mW (bench of 8ac09cf)       70.97 mW
top IR drop (VDD)                              1.28%                             1.30%
=============================================  ================================  ================================

With the same bench, the top's power rose by 1.10 mW, of which the partitions give 0.26 mW (4 x 0.065 mW,
12.39 to 12.46 mW); the rest is the top's own, where the strip's larger input buffers and the register
tree's 183 balance stages came in and about 1,060 hold buffers went out. The power was not broken down
further.

Open for the next pass
----------------------

* The top strip's utilization (24.2%) and the outline goal stay open (DR-12). The tree stage now legalizes
  before its far-leaf step, which removes the cause of the 12-row band's stop in the third pass, but the
  12-row band was not built again, so it was not judged at global route.
* The top's register spread is 0.495 ns (slow) after the tree stage and 0.743 ns after routing: the
  balance works on placement estimates, and routing adds 0.25 ns of spread that no later stage takes out.
* The trunk takes about 2.8 ns to the partitions' ``clk`` pins at the slow corner, and its on-chip
  variation costs the column inputs 0.31 ns, which the partition's budget now carries. A trunk with fewer,
  stronger stages on the upper metals would shorten it; it was not tried.
* Flat hold at the top's ports is +0.004 ns (``scan_in_i[17]``), against +0.060 ns in sign-off, because
  the flat run's port reference is the mean of every register. It passes, with little margin.
* The partition's views carry little of the on-chip variation inside the partition; the tolerance for
  integration in doc/integration.rst stands in for it.
