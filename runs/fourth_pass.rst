Fourth pass: the top's last misses and release 1.0
==================================================

This pass starts from run 40 (both levels) and its sign-off (run 41), which left the top open on the
capacitance of two far-leaf clock nets and failed the project's flat timing by 0.184 ns at 82 north column
inputs. Run 42 is a probe of the top's tree stage on run 40's placement; run 43 is ``make signoff`` from an
empty build folder on one commit. Flow runs used 8 threads unless a line says otherwise.

Capacitance at the far clock nets (run 42)
------------------------------------------

The two pins of run 41, ``wire8145/X`` (375.6 fF) and ``max_length8147/X`` (356.8 fF), drive tree nets, not
leaf nets: ``max_length8147`` sits beside ``delaybuf_15_clk`` and drives the leaf buffers
``clkbuf_leaf_9_clk`` and ``clkbuf_leaf_10_clk`` 1,217 and 1,362 um away, and ``wire8145`` drives
``clkbuf_leaf_2_clk`` and ``clkbuf_leaf_3_clk`` 1,162 and 1,283 um away (Manhattan distance). Both are buffers that the tree
builder's ``-repair_clock_nets`` put at the driver's end of a long wire. The far-leaf step of the tree stage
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
them (0.39 ns): the views leave out most of the on-chip variation of the partition's own clock tree. The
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
