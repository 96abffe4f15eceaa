Fifth pass: the top band
========================

Release 1.0 (fa2c026) closed every check of both levels but the top's outline and strip utilization,
with 20 rows of the band above the output buffer banks (24.2%, 8,807,400 um2). This pass recovers that
area. The partition is unchanged and keeps its database: its RTL, constraints and flow paths are as in
release 1.0, and the flow changes below are guarded to the top. Runs 47 to 58 are placements, tree
stages and global routes of the top on copies of run 46's build folder (the partition's databases and
views of release 1.0) with 4 threads, each judged at the tree stage and at global route. Runs 59 and 60
use 8 threads, as ``make signoff`` does.

Crossing at the banks
---------------------

``scripts/band_crossing.tcl`` counts the signal nets whose pins lie on both sides of a vertical cut,
by group, on a placed database. The cuts are the middle of each bank and the point between them. On run
46's placement (release 1.0, banks at the centre)::

   group               west_bank   centre  east_bank    any
   clock_reset                 2        2          2      4
   masks_shadows             107      106        105    232
   streams_credits            79       50         48    142
   formatter_banks            44       85         88    183
   counters_readback           5        5          3      8
   window_hold                10       10          5     20
   scan                        7        5          5     15
   other                       1        0          9     10
   total                     255      263        265    614

The groups are set by the names of the registers, macros and ports that a net reaches through at most
four synthesis or repair cells. The masks cross in full wherever the APB registers and the shadows sit,
since two partitions lie on either side. The final concentrator sat east of the banks, so the streams
of partitions 0 and 1 crossed, and the formatter at the centre wrote and read both banks. Moving the
mask registers or the receive buffers would only have moved these crossings from one cut to another,
because the banks stood between units that every partition and every south pin talk to.

The same count on the banks at the ends of the band (run 60's placement)::

   group               west_bank   centre  east_bank    any
   clock_reset                 0       10          0     10
   masks_shadows               0      172          0    172
   streams_credits             0       44          0     44
   formatter_banks            49       82         48    179
   counters_readback           0       84          0     84
   window_hold                 0        8          0      8
   scan                        2        5          2      9
   other                       0       10          0     10
   total                      51      415         50    516

The middle of each bank is now crossed only by that bank's own data and address lines (49 and 48) and
two scan connections. The centre cut no longer passes a macro: it counts the links among the band's
units, which have the whole band to run in.

Lower bands with the banks at the centre (runs 47 to 49)
--------------------------------------------------------

The committed flow with fewer rows above the banks, release 1.0's placement scripts unchanged:

========  ======================================================================================
rows      result
========  ======================================================================================
12        tree stage setup +0.024 ns, hold +0.016 ns; global route overflow on 444 gcells (Metal3
          139, Metal5 246), GRT-0116
8         tree stage setup -3.661 ns, register arrivals spread over 3.746 ns; global route overflow
          on 70,671 gcells
4         the tree's legalization failed (DPL-0036 on 12 cells of the receive buffer of partition 1)
========  ======================================================================================

With 12 rows the overflow lay over and above the banks, the crossing of the first table. This confirms
what runs 7 and 24 found, and no placement of the same units could take 100 mask bits, two streams and
the formatter's buses off the cut.

Banks at the ends (runs 50 to 53)
---------------------------------

``flow/top/floorplan.tcl`` now places the even bank flush with the core's west edge and the odd bank
flush with its east edge, and the south pins at the centre either side of ``clk`` (doc/plan.rst, Top
band). Nothing else was changed in these runs:

=========  =====================================================  ===================================
rows       tree stage (placement parasitics)                      global route
=========  =====================================================  ===================================
4          setup +0.033 ns, hold +0.015 ns                        no overflow; setup -0.144 ns after
                                                                  repair, hold +0.028 ns
2          setup -1.990 ns                                        overflow on 11 gcells
1          setup -0.191 ns                                        overflow on 39,250 gcells
0          setup -1.197 ns                                        overflow on 41,629 gcells
=========  =====================================================  ===================================

With 4 rows the top routed globally without overflow, within reach of the ECO (the 6 endpoints left were
the hit counters' carry). Below that the rows above the banks ran out. With no row there, about 250 tie
cells a bank (one for each tied pin of the macro: the BIST inputs, the bit masks and port B's data
inputs) were legalized up to 674 um away, part of them into the north strip 650 um above the bank, and
their nets crossed the partitions on TopMetal1, which is the overflow of the 0-row band. With one or two
rows the ties filled most of the row above each bank and pushed the read data registers away from the
data outputs: in the 2-row run they stood 300 to 1,500 um east of their pins.

Tie cells and read data registers at the banks (runs 54 to 58)
--------------------------------------------------------------

Two changes take the rows above a bank for what must stand there:

- ``flow/top/bank_ties.tcl`` lets the tied pins of one bank within 24 um (one bit column of the macro)
  share a tie cell, at most eight to a tie: 92 tie cells for 508 bank pins instead of 508.
- ``flow/top/bank_registers.tcl`` places each read data register over the data output that drives it,
  in the first row above the bank's halo, right after global placement, and (from run 60) the clock
  gate of those registers at the middle of the bank.

=====  ==================================  ==============================  ================================
run    rows and flow                        tree stage                      global route
=====  ==================================  ==============================  ================================
54     2, shared ties                       setup -1.990 ns                 no overflow; setup -1.055 ns
55     3, shared ties                       setup +0.026, hold +0.022 ns    no overflow; setup +0.032 ns,
                                                                            hold +0.032 ns
56     3, ties and registers                setup +0.031, hold -0.003 ns    no overflow; setup -0.135 ns,
                                                                            hold +0.030 ns
57     2, ties and registers                setup -2.287 ns                 overflow on 657 gcells
58     2, ties, registers, ABC at 45%       setup -0.176 ns                 overflow on 672 gcells
=====  ==================================  ==============================  ================================

With the ties shared, 46 tie cells stand above each bank. With 3 rows (two rows of cells above each
bank) the top routed globally without overflow in both forms (runs 55 and 56). Run 55 left the read data
registers where global placement put them, 300 to 1,500 um from their pins, and its tap of the odd
bank's ``A_CLK`` ran 910 um, with 0.78 ns of slew against the pin's 0.60 ns after the tree stage. With the
registers at their pins (run 56) the taps came within 217 to 419 um and the worst path was a hit counter.
With 2 rows (one row of cells) every form failed at global route or ended far from setup, with the ties
shared (run 54: -1.055 ns, a 42-buffer chain on a hit counter path), with the registers at their pins
(run 57: overflow on 657 gcells, the tree stage's register tree 0.97 ns later than with 3 rows) and with
the faster adders below as well (run 58: overflow on 672 gcells). These are three different attempts on
the cause found at 2 rows, the room above the banks, so the band keeps 3 rows.

The hit counters' carry
-----------------------

In runs 50, 54, 56 and 57 the worst path was the carry of a 32-bit hit or overflow counter, from the
band's register stage ``hit_words_q`` through 25 to 27 cells. In run 54 the tree stage's setup repair
strung 42 ``sg13g2_buf_1`` (``rebuffer11737`` to ``rebuffer11778``) on that path and stopped at -1.89
ns. ABC's delay target of 55% of the period (``flow/synth.tcl``) lets it turn the adder's prefix tree
into a ripple chain. On the synthesized netlist with ideal clocks and no wires, a target of 45% for the
top gave the counter path 0.48 ns more slack (2.42 to 2.90 ns at ``hit_count[127]``) for 56 more cells
and 390 um2 (0.2%). The top now uses 45%, the partition keeps 55%.

Runs 59 and 60: the 3-row band with 8 threads
---------------------------------------------

Run 59 carried run 56's flow with ABC at 45% for the top, with 8 threads, to global route: no overflow,
setup -0.053 ns and hold +0.031 ns after repair (the overflow counters' carry). Its tree stage showed the
register tree 0.5 ns later than in runs 50 to 56 (mean 5.268 ns against about 4.78 ns). The latest sinks
were the read data registers at the banks, whose clock gate global placement had left at the formatter,
4 mm away, and the balance then delayed every other register to them. Run 60 places that gate at the middle
of its bank as well::

   bank ties: 92 tie cells for 508 bank pins
   bank read data registers: 64 placed at their pins, with their clock gates
   register tree balanced: 2429 sinks, min 4.274, mean 5.062, max 5.173 ns (slow, before the trunk)
   placed                   setup WNS 0.013 ns, TNS 0.000 ns (slow); hold WNS 0.006 ns, TNS 0.000 ns (fast)
   register arrival slow: 2429 sinks, min 4.340, mean 5.130, max 5.264, spread 0.923 ns
   Total          1562871        374932           23.99%             0 /  0 /  0
   routed globally          setup WNS 0.038 ns, TNS 0.000 ns (slow); hold WNS 0.031 ns, TNS 0.000 ns (fast)

The SRAM clock taps came 390, 42, 423 and 36 um from their drivers. Detailed routing ended with no
violation. On the extracted layout the top missed setup by 0.601 ns, and the ECO repaired it to an
estimated -0.281 ns, which extracted at -0.427 ns (TNS -1.770 ns), hold +0.052 ns::

   overflow_count[126]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   12.61   13.03   -0.43 (VIOLATED)
   overflow_count[127]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   12.62   13.04   -0.42 (VIOLATED)
   overflow_count[125]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   12.58   12.81   -0.23 (VIOLATED)
   merged_word[25]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   12.14   12.31   -0.17 (VIOLATED)

The overflow counter of sub-matrix 3 is a 32-bit incrementer that ABC mapped at 45% as a ripple of 28
``nand2`` and ``nor2b`` cells in turn, and the counters spread over 1.2 mm of the crowded band centre, so 8 repair
buffers sit on its carry. The path takes 6.95 ns from the register's output. The ``merged_word`` path
starts at the head register of partition 0's receive buffer, which global placement put near that
partition's stream pins, 4.2 mm from the final concentrator, and passes an ``sg13g2_a22oi_1`` that drives
0.18 pF (1.85 ns). The top's ABC target is now 35%: on the synthesized netlist with ideal clocks and no
wires, the counters' worst slack rises from 2.42 to 3.08 ns (``hit_count``) and from 2.75 to 3.20 ns
(``overflow_count``) against 55%, and from 2.85 to 3.20 ns against 45%, with 22 instead of 28 cells on
the overflow counter's path, for 8,146 cells and 202,308 um2 against 7,971 and 201,056 um2.

Run 61: make signoff at 4693c95
-------------------------------

``make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff`` in a fresh clone with an empty build folder at
``4693c95`` (3 rows, ABC at 35% for the top). The partition came out as in release 1.0, to the
picosecond (extracted 8_route +0.072 ns and +0.004 ns, as in run 45), and passed its sign-off. The
top::

   placed                   setup WNS 0.028 ns, TNS 0.000 ns (slow); hold WNS 0.010 ns, TNS 0.000 ns (fast)
   register arrival slow: 2429 sinks, min 4.118, mean 4.832, max 5.182, spread 1.064 ns
   Total          1562871        363153           23.24%             0 /  0 /  0
   routed globally          setup WNS -0.015 ns, TNS -0.015 ns (slow); hold WNS 0.030 ns, TNS 0.000 ns (fast)
   routed: 0 router markers, 0 antenna nets after 2 repair rounds, 2084 diodes
   extracted 8_route        setup WNS -1.100 ns, TNS -32.633 ns (slow); hold WNS 0.002 ns, TNS 0.000 ns (fast)
   extracted                setup WNS -0.601 ns, TNS -7.518 ns (slow); hold WNS 0.059 ns, TNS 0.000 ns (fast)

Its placement is the one that runs 64 to 69 start from. The crossing count on it::

   group               west_bank   centre  east_bank    any
   clock_reset                 0       12          0     12
   masks_shadows               0      164          0    164
   streams_credits             0       60          0     60
   formatter_banks            49       72         48    169
   counters_readback           0       98          0     98
   window_hold                 0        9          0      9
   scan                        2        6          2     10
   other                       0        3          0      3
   total                      51      424         50    525

The worst path of the routed top before the ECO was the read address of the west bank
(``B_ADDR[0]``), from the formatter's read pointer at x = 5,812 um: global routing had taken one
segment of it from the band at x = 4,990 um up a channel, 2,100 um west along the north strip and back
down to x = 2,513 um, and its repair buffers stand on that detour, with ``sg13g2_buf_1`` and
``sg13g2_buf_2`` from the placement's repair driving 0.13 to 0.23 pF on the way. The ECO sized them
up. After it the worst path ran from the head of partition 0's receive buffer (west) through the final
concentrator's choice to the read pointer of partition 3's receive buffer (east), 6.4 ns of logic and
repeaters, and it lost 1.13 ns to the clock: its launching register's clock arrived at 5.421 ns and
the capturing one's at 4.116 ns (slow, 0.179 ns of common path credit). The tree stage had left the
registers 1.064 ns apart (0.923 ns in run 60, 0.743 ns in release 1.0): 0.76 ns of it after the
register tree balance, whose delay stages go at the highest node of a subtree that ends early, and so
never reach a register that shares its leaf net with a later one.

The run took 156 minutes beside other runs. Its sign-off verdicts::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.60118 ns (at least 0), g_stream[0].u_receiver.head_valid_o$_DFF_PN0_/Q to g_stream[3].u_receiver.read_pointer_q[0]$_DFF_PN0_/D
   PASS  drc          3 of 3 items passed, 4515 s
   OPEN  goals        3 of 4 items passed
           fail die_area_um2: 8.1648e+06 (at most 7.49e+06)
   FAIL  record       12 of 20 items passed
           fail cell_area_um2: 4.1388e+05, recorded as 3.8681e+05 (within 7.74e+03)
   SIGNOFF FAIL eoc_top (not signed off): 27 passed; failed: slack, record; open: goals; not applicable: lock, frozen, rebuilt, faults

Every other check of the top passed: DRC, LVS, IR (with the feed points on the new straps),
electrical, crossings, bench, gate-level simulation and the rest. ``record`` compares with
``runs/signoff.csv``, which holds release 1.0's figures. Of the project's steps, the flat timing failed
in func slow (-0.601 ns, the same path) and passed the other three runs; scan shift, four-state,
floorplan, cell audit, clock report and the partition stream check passed at both levels. The floorplan
check measured the top strip at 34.6% (cells 413,885 um2, banks 192,533 um2, core 1,751,371 um2) against
24.2% in release 1.0. Flat hold at ``scan_in_i[17]`` (release 1.0: +0.004 ns) is +0.010 ns; the worst flat
hold is +0.004 ns at ``scan_in_i[16]`` to ``overflow_count[26]``, and across a partition boundary +0.019 ns
at ``scan_in_i[8]`` to partition 2's stream valid register.

Run 62: 4 rows and setup repaired to 0.2 ns at global route
-----------------------------------------------------------

Started beside run 61 from an empty build folder at a commit that differed from ``4693c95`` in two
settings and was not kept: 4 rows above the banks, for more Metal3 and Metal5 tracks over their pin
side, and a setup margin of 0.2 ns in the top's global-route repair. The tree stage ended at setup
+0.019 ns and hold -0.158 ns (TNS -3.435 ns), and global routing (no overflow) at setup -2.036 ns, TNS
-10.476 ns, on ``prdata[2]`` (-2.04 ns), the even bank's ``A_MEN`` and ``A_WEN`` (-0.94 ns),
``ser_data_o[1]`` (-0.82 ns) and the hit counters (-0.71 ns). It was stopped there, and neither setting
was kept: the fourth row did not take the long nets off their worst paths, and the larger margin left
the repair with more to do on paths that were met.

Run 63: release 1.0's top again
-------------------------------

For the pictures of release 1.0's band, its top was built again at ``fa2c026`` with 8 threads, from
run 61's partition databases (its partition inputs differ from ``4693c95`` only in the top-only lines
of ``flow/synth.tcl`` and ``flow/place.tcl``; make was told not to rebuild them). Global routing gave
setup +0.054 ns and hold +0.027 ns, the figures of runs 45 and 46, and no overflow. The run was stopped
in detailed routing. This rebuilds release 1.0's top to global route; the full ``make signoff`` at
``fa2c026`` was not repeated.

Runs 64 to 71: the ECO, the register tree and the placement density
-------------------------------------------------------------------

Run 61's ECO read -1.132 ns on its own estimate after the hold repair, and -0.601 ns once extracted.
Run 64 repeated it on a copy of run 61's routed top with the hold repair before the setup repair: the
estimate was the same (-1.132 ns), the run was stopped and the change dropped. Run 65 started a second
ECO round from run 61's ECO database and its extraction; it stopped in the trunk balance, which does
not take the first round's delay stages as a trunk branch, so a later round now leaves the trunk as
the first one balanced it.

Run 66 carried run 61's placement through the tree stage with two more balance rounds at the leaves
(``balance_early_registers`` in ``flow/top/register_balance.tcl``): each group of registers on one leaf
net that needs the same number of ``sg13g2_buf_2`` stages gets a chain of them in front of its clock
pins::

   early registers: 320 of 2429, latest 4.845 ns (slow), 94 stages of sg13g2_buf_2 in 84 groups
   early registers: 627 of 2429, latest 4.888 ns (slow), 181 stages of sg13g2_buf_2 in 181 groups
   register tree balanced: 2429 sinks, min 4.738, mean 4.818, max 4.938 ns (slow, before the trunk)
   placed                   setup WNS 0.029 ns, TNS 0.000 ns (slow); hold WNS 0.010 ns, TNS 0.000 ns (fast)
   register arrival slow: 2429 sinks, min 4.771, mean 4.883, max 5.021, spread 0.250 ns
   register arrival fast: 2429 sinks, min 2.215, mean 2.301, max 2.411, spread 0.196 ns
   Total          1562871        364371           23.31%             0 /  0 /  0
   routed globally          setup WNS 0.079 ns, TNS 0.000 ns (slow); hold WNS 0.028 ns, TNS 0.000 ns (fast)
   routed: 0 router markers, 0 antenna nets after 2 repair rounds, 2067 diodes
   extracted 8_route        setup WNS -0.461 ns, TNS -10.636 ns (slow); hold WNS 0.006 ns, TNS 0.000 ns (fast)

and then through three ECO rounds, each on the extraction of the one before:

=====  ================================  ============================  ===========================
round  ECO's own estimate after sizing   after its hold repair         extracted
=====  ================================  ============================  ===========================
1      +0.112 ns                         -0.023 ns                     -0.357 ns, hold +0.045 ns
2      +0.082 ns                         -0.127 ns                     -0.201 ns, hold +0.059 ns
3      +0.069 ns                         -0.281 ns                     -0.487 ns, hold +0.060 ns
=====  ================================  ============================  ===========================

The worst path after each round was the carry of the hit counter of sub-matrix 2 (``hit_words_q[4]`` to
``hit_count[94]``, 26 cells), and the loss came from the hold repair that follows the sizing: it
inserted 225 buffers in round 1 and 4 in each later round, where hold stood at +0.045 and +0.059 ns
against its 0.06 ns margin, and it judges their effect on setup on wire-load models (EST-0027 on the
extraction). Run 67
repeated the setup repair up to four times on the restored extraction within the first round: it
read -0.036, -0.040, -0.088 and -0.062 ns, no gain, and was stopped. Run 68 repairs hold first, so
that the setup repair and the sizing see its buffers (``flow/eco.tcl``, the top only; the partition
keeps its order), in two rounds:

=====  ===============  ===============  =============  ===============  ==========================
round  after hold       after setup      after sizing   after the last   extracted
       repair           repair                          hold buffers
=====  ===============  ===============  =============  ===============  ==========================
1      -0.455 ns        -0.036 ns        +0.112 ns      -0.036 ns        -0.339 ns, hold +0.045 ns
2      -0.339 ns        -0.051 ns        +0.110 ns      -0.097 ns        -0.236 ns, hold +0.060 ns
=====  ===============  ===============  =============  ===============  ==========================

The first hold repair took hold from +0.006 to +0.025 ns with 216 buffers, and the hand-placed hold
buffers that end each round (12 and 1) come after the sizing, guarded by 0.5 ns of setup at their own
endpoint. The worst path after each round was again ``hit_count[94]``, and the order of the repairs was
not the cause: after round 1 the path held the same cells as in run 66 (``_8355_`` and ``_8362_`` are
``sg13g2_nand4_1``, 0.59 ns each, ``_8719_`` an ``sg13g2_nor4_2`` with 0.78 ns of slew). The ECO read the
path as met on its own timing and left it, and the extraction of the rerouted layout read it 0.3 ns
slower. The ECO reroutes every net of a resized or new cell, 567 nets in round 1, in the crowded centre
of the band, where most gcells of its upper rows are 80% to 100% used at global route
(``band_after_centre_congestion.png``).
Its launch register's clock came 0.50 ns after the capture register's (5.426 against 4.923 ns, slow),
where the tree stage had left the registers within 0.250 ns.

``make flat-timing`` on run 68's databases (the top with the partitions' netlists and SPEF)::

   FLAT TIMING FAIL: func slow, setup WNS -0.236 ns, TNS -0.454 ns, 3 violating endpoints, crossing WNS 0.158 ns, clk arrival spread 0.543 ns (negative slack)
   FLAT TIMING FAIL: func fast, hold WNS -0.006 ns, TNS -0.016 ns, 3 violating endpoints, crossing WNS 0.032 ns, clk arrival spread 0.290 ns (negative slack)
   FLAT TIMING PASS: scan_shift slow, setup WNS 5.705 ns, TNS 0.000 ns, 0 violating endpoints, crossing WNS 26.758 ns, clk arrival spread 0.543 ns
   FLAT TIMING FAIL: scan_shift fast, hold WNS -0.006 ns, TNS -0.016 ns, 3 violating endpoints, crossing WNS 0.032 ns, clk arrival spread 0.290 ns (negative slack)

The fast-corner misses are three of the top's input ports: ``window_strobe_i`` to
``u_window_generator.strobe_q`` (-0.006 ns), ``scan_in_i[17]`` to ``overflow_count[28]`` (-0.005 ns) and
``ser_ready_i`` to ``u_output_formatter.transfer_q`` (-0.005 ns), where the top's own timing with the
partition views read them above its 0.06 ns hold margin. The same paths stood at +0.006, +0.010 and
+0.047 ns in run 61, and ``scan_in_i[17]`` at +0.004 ns in release 1.0. Why the flat runs read these port
paths about 0.065 ns worse than the top's own timing was not worked out here; the top keeps no margin
for it at its input ports, which is the finding of release 1.0's review on ``scan_in_i[17]``, still
open. The top's registers spread over 0.331 ns (slow) in the flat run,
against 1.219 ns in run 61.

Run 69 added one more step to run 68's flow for the top: the worst paths sized on the extraction
before ``repair_timing``, where the ECO's figures were true (a sized cell keeps its extracted wires).
In round 1 that sizing took the top from -0.455 to -0.039 ns; it then read +0.105 ns after the sizing
that follows the setup repair and -0.036 ns after the last hold buffers, and -0.379 ns once extracted
(``overflow_count[95]``, then ``hit_count[94]``). In round 2 the first sizing reached only -0.288 ns, and
the incremental global route of the changed nets stopped on congestion (GRT-0116). The step was not
kept: the current commit's flow is run 68's.

Run 70 placed the top of the current commit with a density of 0.45 instead of 0.6, to spread the
centre. The cells took 18.3% of the rows, the tree stage ended at setup +0.006 ns and hold +0.013 ns
with the registers 0.225 ns apart (slow; 1,604 of them in the second leaf round, 432 stages), and
global routing used 26.57% of Metal1 to TopMetal2 with no overflow, but read -8.263 ns before its
repair and -0.440 ns after it (``merged_word[15]``, the final concentrator's merge): the spread logic
needed longer wires than the crowding had cost. It was stopped at global route and not kept.

Run 71 repeated run 68's first ECO round with one probe added after the ECO's incremental global route
(not kept in the flow): the changed nets timed on their global routes and the rest on the extraction
read -0.037 ns, as the ECO's own timing had (-0.036 ns), and the extraction of the result read -0.339
ns, as in run 68. Its ECO database came out byte for byte the same as run 68's. Along ``hit_count[94]``
the ECO's timing has the same cells and nearly the same clocks (launch 5.37 and capture 4.88 ns, against
5.43 and 4.92 ns extracted) and reads each gate 5% to 10% faster than the extraction (``_8355_`` 0.56
against 0.60 ns, ``_8719_`` 0.69 against 0.75 ns). The loss is therefore not in the global routes of the
changed nets; it lies in their detailed routes or in what the extraction reads around them, which was
not worked out further.

Where this leaves the band
--------------------------

The band's area is recovered as far as its floorplan allows (34.6% of the strip against the bound of
35.4%, and an outline of 8,164,800 um2), and the banks' own paths close with 0.25 ns to spare. The top
does not close: run 61 missed setup by 0.601 ns at sign-off, and the current flow by 0.236 ns in run
68, on the carries of the hit and overflow counters at the band's centre and on the receive buffers'
paths. Three things were found and are not yet solved:

- The ECO's own timing reads those paths 0.2 to 0.35 ns better than the extraction of its result
  (runs 66, 68, 69 and 71), so its repair stops short. The nets that it reroutes run in the band's
  crowded centre; their global routes do not explain the difference (run 71).
- The counters and the final concentrator sit at the centre of the band, where global routing uses 80%
  to 100% of most gcells in the upper rows; the placement density of 0.6 (``flow/top.mk``) packs them
  there.
- A fourth row above the banks (run 62) did not help at global route, and the rows above the banks do
  not reach the centre.

Release 1.1 was not made in this pass, and no ``make signoff`` ran at its last commit. The sixth pass
(``sixth_pass.rst``) found the cause of the setup miss in the clock trees, closed it and made release 1.1.

