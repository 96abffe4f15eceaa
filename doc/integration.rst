================
Chip integration
================

``eoc_top`` is placed in the chip as one hard block, a strip 10,000 um wide between the pixel matrix to
the north and the serializers and pad ring to the south. It meets the matrix with 1,488 pins on its north
edge and the rest of the chip with 160 pins on its south edge, and it takes its supply from the pad ring on
TopMetal2. Inside it the four ``eoc_partition`` instances are hardened blocks, each under one sub-matrix
of 50 columns.

Figures below name the run that measured them, numbered as in the run table (Runs). This file
describes release 1.2 (commit ``c1171b0``, RTL revision 2), with the output buffer banks at the two ends
of the band and 3 rows above them; its top's release run fails the outline goal alone (Known misses).
The geometry and pins below are those of run 61 (``make signoff`` at ``4693c95``), whose floorplan, pins
and grid releases 1.1 and 1.2 keep; release 1.2's top was placed and routed again (run 77). Releases 1.0
(``fa2c026``, banks at the centre, 20 rows above them) and 1.1 (``375ad71``) have their integration notes
in this file at those commits. Figures that name runs 24 to 46 are release 1.0's and were not measured
again on the new top; they hold for the partition, which did not change, and for the top where the text
says so.

Placement in the chip
=====================

Outline
-------

The origin is the south-west corner of the die, and the block is placed unrotated (R0), so that chip column
C of the matrix lies over x = 50C to 50C + 50 um.

.. list-table::
   :header-rows: 1

   * - item
     - x (um)
     - y (um)
     - run
   * - die
     - 0 to 10,000.00
     - 0 to 816.48
     - 61
   * - core rows
     - 0 to 9,999.84
     - 3.78 to 812.70
     - 61
   * - band (42 rows, top logic and output buffer banks)
     - 0 to 10,000.00
     - 3.78 to 162.54
     - 61
   * - partition p (p = 0 to 3)
     - 2,500p + 10 to 2,500p + 2,490
     - 162.54 to 797.58
     - 61
   * - north strip (3 rows, one buffer for each north port)
     - 0 to 10,000.00
     - 801.36 to 812.70
     - 61
   * - output buffer banks (MX, pins facing north)
     - 0.00 to 702.83 (even) and 9,296.64 to 9,999.47 (odd)
     - 3.78 to 140.75
     - 61

Pins
----

Signal pins lie on the north and south edges only, all on Metal4. The east and west edges have none.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - shape (um)
     - centre line
     - contents
   * - north
     - 1,488
     - 0.24 wide, 0.80 long
     - y = 816.08 um
     - ``col_data_i``, ``col_fast_or_i``, ``col_select_o``, ``ts_query_o``, ``ts_tag_o``
   * - south
     - 160
     - 0.20 wide, 0.80 long
     - y = 0.40 um
     - clocks, resets, output stream, window strobe, APB and scan

Every north pin lies exactly over the partition pin that it serves. Behind each north input is one
``sg13g2_buf_4`` in the strip, and each north output is driven by one ``sg13g2_buf_4`` in the strip (run 45).

The supply pins ``VDD`` and ``VSS`` are the top's TopMetal2 straps, 2.2 um wide and running the whole width
of the die, eleven for each net at a pitch of 75.6 um. The ``VDD`` straps lie at y = 56.91 to 802.00 um and
the ``VSS`` straps at y = 52.71 to 808.71 um (run 61). The pattern is set from the pair over the north strip,
so it moves with the band's height, and the feed points below move with it.

Exact pin positions are in the pin order files (see `Pin order files`_).

Channels and layers
-------------------

The partitions are 20 um apart, at x = 2,490 to 2,510, 4,990 to 5,010 and 7,490 to 7,510 um, and leave
10 um at the east and west edges of the die. The channels carry the TopMetal1 feeder pairs that join the
band's grid to the TopMetal2 straps and to the strip. Every north port meets only its strip buffer and its
partition pin, so no signal needs to run between the band and the strip. In run 45 no signal wire of the
top lies between y = 300 and 800 um, in the channels or elsewhere (read from the final DEF). In run 24 the
clock tree had put five of its buffers in the strip and run three Metal2 wires of 635 um north from the
band, two of them along the east edge of partition 1; the tree stage now legalizes the tree before its
far-leaf step, and no tree buffer is in the strip.

The partition's view blocks every layer that it uses, Metal1 to TopMetal1, so the top routes nothing else
over a partition but its TopMetal2 straps. The table gives the routed wire of the top by layer (run 45,
from sign-off's routing figures and the final DEF).

.. list-table::
   :header-rows: 1

   * - layer
     - signal wire (um)
     - over the partitions
     - supply use
   * - Metal1
     - 0
     - none
     - rails of the band and the strip
   * - Metal2
     - 273,292
     - none
     - none
   * - Metal3
     - 868,349
     - none
     - none
   * - Metal4
     - 55,969
     - none
     - none
   * - Metal5
     - 590,790
     - none
     - straps over the output buffer banks
   * - TopMetal1
     - 419
     - none
     - band straps and channel feeders
   * - TopMetal2
     - 0
     - none
     - straps over the whole die, 158,720 um of them over the partitions

Every layer from Metal1 to TopMetal2 is used inside the outline, so the chip routes nothing over the
block. Its wires end at the north and south pins and at the supply straps.

Pin order files
===============

The flow writes the pin order of the two edges from the routed top with ``make pin-orders``
(``scripts/pin_order.tcl``), which reads ``build/eoc_top/9_final.odb`` by default (``PIN_ODB`` names
another database). Pins are placed at the top's floorplan and do not move in later stages.

.. list-table::
   :header-rows: 1

   * - file
     - neighbour
     - columns besides the pin name, port, bit and direction
   * - ``doc/pins/eoc_top_north.csv``
     - pixel matrix
     - ``sub_matrix``, ``column``, ``row``, ``stamp_bit``, then ``edge``, ``layer``, ``x_um``, ``y_um``,
       ``width_um``, ``length_um``
   * - ``doc/pins/eoc_top_south.csv``
     - serializers, chip controller, test controller and pad ring
     - ``group`` (``clock``, ``reset``, ``stream``, ``window``, ``apb``, ``scan``), then the same position
       columns

Lines that begin with ``#`` are comments, and the first line that follows them is the header. Rows are in
ascending x, and x and y are the centre of the pin shape in um. The script stops without writing either
file when a port of the RTL has no pin or more than one, when a pin lies off its edge, when two pins
overlap, when a column's fast-OR or select pin lies outside its 50 um column, or when a sub-matrix's pins do
not repeat those of sub-matrix 0 at the 2,500 um partition pitch.

North edge order
----------------

Chip column C = 50p + c is column c of sub-matrix p, counted from the west edge. Pixel row r of a selected
column comes back on bus line r of its sub-matrix, and ``COLUMN_MASKi`` bit j masks chip column 32i + j.

.. list-table::
   :header-rows: 1

   * - port
     - bit
     - meaning
     - pin centre x (um)
   * - ``col_data_i``
     - 256p + r
     - bus line r (pixel row r) of sub-matrix p
     - 2,500p + 25.84 + 9.6r
   * - ``col_fast_or_i``
     - C = 50p + c
     - fast-OR of chip column C
     - midway between two bus lines, 15.44 to 34.24 east of 50C (run 24)
   * - ``col_select_o``
     - C = 50p + c
     - select of chip column C
     - as for ``col_fast_or_i``
   * - ``ts_query_o``
     - 8p + k
     - bit k of the stamp queried in sub-matrix p
     - 2,500p + 1,144.24 to 2,500p + 1,249.84, bit k rising with x
   * - ``ts_tag_o``
     - 8p + k
     - bit k of the stamp for new hits in sub-matrix p
     - 2,500p + 1,259.44 to 2,500p + 1,365.04, bit k rising with x

Note that the fast-OR and select pins are not at a uniform pitch. They take the free slots between bus lines
inside their column, so successive select pins lie 38.4 to 67.2 um apart and successive fast-OR pins 42.4
to 57.6 um apart (run 24). The matrix must take the position of each pin from the north file.

South edge order
----------------

.. list-table::
   :header-rows: 1

   * - group of pins
     - x (um)
     - pitch (um)
   * - scan chains 4p to 4p + 3 of partition p, ``scan_in_i`` then ``scan_out_o``
     - 2,500p + 1,699.68 to 2,500p + 1,706.40
     - 0.96
   * - ``scan_out_o[18:16]``, ``scan_in_i[18:16]``, ``test_mode_i``, ``scan_en_i``, the APB port,
       ``presetn``, ``pclk``
     - 4,805.76 to 4,978.56
     - 1.92
   * - ``clk``, at the centre of the south edge
     - 4,999.68
     -
   * - ``ser_data_o``, ``ser_valid_o``, ``ser_ready_i``, ``rst_n``, ``window_strobe_i``
     - 5,020.80 to 5,088.00
     - 1.92

Clocks
======

``clk`` (7.5 ns) comes from the serializer's PLL and ``pclk`` (25 ns) from the chip controller, and the two
are asynchronous. Both enter on the south edge, each driven in the constraints by an ``sg13g2_buf_8``.
``clk`` feeds a balanced trunk to the four partition clock pins and the tree of the top's registers, and
``pclk`` feeds the APB slave alone.

``pclk`` may have any period of 25 ns or more, and it may stop and start again at any time. The readout
domain runs on with its shadow configuration meanwhile, and a load or snapshot in progress completes once
``pclk`` runs.

The table gives the clock arrival after the clock pin, from the flow's clock report (``make clock-report``)
on the extracted routed databases of run 45. A partition's register arrival is the arrival at its clock
pin plus the partition's insertion delay, 2.125 ns (slow) and 0.947 ns (fast) from its clock pin to the
mean of its registers. The typical corner is not in the clock report; sign-off gives the mean register
arrival there as 3.208 ns for ``clk`` and 0.842 ns for ``pclk`` (run 45).

.. list-table::
   :header-rows: 1

   * - clock
     - pin x (um)
     - corner
     - top registers, mean (min to max), ns
     - partition clock pins, ns
     - partition registers, mean, ns
     - run
   * - ``clk``
     - 4,999.68
     - slow_1p08V_125C
     - 5.092 (4.645 to 5.387), 2,429 registers
     - 2.834 to 2.896
     - 4.959 to 5.021
     - 45
   * - ``clk``
     - 4,999.68
     - fast_1p32V_m40C
     - 2.179 (1.999 to 2.328)
     - 1.130 to 1.161
     - 2.077 to 2.108
     - 45
   * - ``pclk``
     - 4,275.84
     - slow_1p08V_125C
     - 1.325 (1.210 to 1.691), 721 registers
     -
     -
     - 45
   * - ``pclk``
     - 4,275.84
     - fast_1p32V_m40C
     - 0.570 (0.524 to 0.717)
     -
     -
     - 45

Every port budget counts from the mean clock arrival at the top's registers of the port's clock, so a
neighbour meets the budgets only when its registers are clocked at that arrival. The chip's tree must
therefore deliver ``clk`` to the matrix and serializer registers about 5.09 ns (slow) and 2.18 ns (fast)
after it reaches the block's ``clk`` pin, and ``pclk`` to the chip controller's registers about 1.33 ns
(slow) and 0.57 ns (fast) after it reaches the ``pclk`` pin.

Port budgets
============

An input budget is the time after the clock edge at which the input arrives, and an output budget the time
before the next edge at which the output must be valid. Every minimum delay is 0 ns. The drivers and loads
are those that the constraints assume at the ports.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget (ns)
     - driver or load
   * - ``col_data_i``, ``col_fast_or_i``
     - in
     - ``clk``
     - 4.1
     - ``sg13g2_buf_4``
   * - ``col_select_o``, ``ts_query_o``, ``ts_tag_o``
     - out
     - ``clk``
     - 3.4
     - 25 fF
   * - ``ser_data_o``, ``ser_valid_o``
     - out
     - ``clk``
     - 3.0
     - 10 fF
   * - ``ser_ready_i``
     - in
     - ``clk``
     - 3.0
     - ``sg13g2_buf_4``
   * - ``window_strobe_i``
     - in
     - ``clk``
     - 2.7
     - ``sg13g2_buf_4``
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - ``pclk``
     - 11.0
     - ``sg13g2_buf_4``
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - 11.0
     - 10 fF
   * - ``rst_n``, ``presetn``
     - in
     - none
     - asynchronous
     - ``sg13g2_buf_4``
   * - ``clk``, ``pclk``
     - in
     - clock
     -
     - ``sg13g2_buf_8``
   * - ``scan_in_i[17:0]``
     - in
     - ``clk``
     - 0.5
     - ``sg13g2_buf_4``
   * - ``scan_in_i[18]``
     - in
     - ``pclk``
     - 0.5
     - ``sg13g2_buf_4``
   * - ``scan_en_i``, ``test_mode_i``
     - in
     - ``clk`` and ``pclk``
     - 0.5
     - ``sg13g2_buf_4``
   * - ``scan_out_o[17:0]``
     - out
     - ``clk``
     - 0.5
     - 10 fF
   * - ``scan_out_o[18]``
     - out
     - ``pclk``
     - 0.5
     - 10 fF

The raw resets have no port delay. Inside the block their paths to the synchronizers are bounded by one
readout period (7.5 ns), and removal is not checked. The scan budgets above hold in functional mode, where
the tester keeps the scan ports still. In scan shift every data port of the top has 20 ns against its
clock at the 50 ns shift period.

Sign-off of the top with the partition views met every port budget (run 77). Its worst setup slack is
+0.117 ns at the slow corner, and its worst hold slack +0.060 ns at the fast corner and +0.141 ns at the
slow one. Flat timing reads the column inputs at +0.178 ns of setup (slow) and +0.077 ns (fast) and
+0.289 ns (slow) of hold (Partition views and flat timing).

Resets
======

Each domain has one reset pin, asserted asynchronously and released through a two-stage
synchronizer in the top. A release takes effect only while the domain's clock runs, and the configuration
reload after either reset needs both clocks. The two resets are independent, and either may be asserted
alone.

.. list-table::
   :header-rows: 1

   * - domain
     - pin
     - while the pin is low
     - release
     - after the release
   * - readout (``clk``)
     - ``rst_n``
     - ``col_select_o``, ``ts_query_o``, ``ts_tag_o`` and ``ser_valid_o`` are 0, and ``col_data_i``,
       ``col_fast_or_i``, ``ser_ready_i`` and ``window_strobe_i`` are ignored
     - at the second rising ``clk`` edge after ``rst_n`` rises, registers change from the third
     - stamps start from 0, and the whole configuration is loaded again once
       ``STATUS.readout_in_reset`` has fallen
   * - APB (``pclk``)
     - ``presetn``
     - every access phase ends with PSLVERR and ``prdata`` 0
     - at the second rising ``pclk`` edge after ``presetn`` rises
     - a transfer whose setup phase is sampled at the third edge or later is served, and the register reset
       values are loaded into the readout domain

The matrix must be reset together with the readout domain, so that every pixel is cleared and no hit is
stored while ``rst_n`` is low. A readout reset can cut the frame on ``ser_data_o`` short, and the receiver
drops a frame whose trailer never arrived.

After either reset the chip controller waits until ``STATUS.load_busy`` and ``STATUS.readout_in_reset``
read 0, then writes the configuration. Configuration writes get PSLVERR until then, and after an APB reset
the configuration registers hold their reset values.

A gate-level simulation of the chip should hold both resets high with both clocks running for a few
``pclk`` periods before asserting them. The synchronizers then shift in ones, and their outputs fall when
the resets are asserted, which in a netlist is the only way that flops behind a closed clock gate see a
reset. The bench does this for four ``pclk`` periods (run 24).

Scan and test mode
==================

Every flop is a scan flop except the first stage of each synchronizer. The flow stitches 19 chains, and no
chain crosses between the clocks.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - pins
     - run
   * - 4p to 4p + 3, the four chains of partition p
     - ``clk``
     - 995, 994, 994, 994
     - under partition p
     - 45
   * - 16 and 17, the top's ``clk`` flops
     - ``clk``
     - 1,212 each
     - west of ``clk``
     - 45
   * - 18, the top's ``pclk`` flops
     - ``pclk``
     - 716
     - west of ``clk``
     - 45

In scan shift both clocks run at 50 ns, ``scan_en_i`` and ``test_mode_i`` are 1, and ``rst_n`` and
``presetn`` are held at 1. In test mode every reset synchronizer passes its reset pin straight through.
``scan_en_i`` reaches 3,236 scan enable pins of the top through 464 buffers (run 45).

While ``test_mode_i`` is 1, every bit of ``col_select_o`` is 0, whatever the select registers hold. Each
partition gates its select register outputs with ``test_mode_i``, so no column is selected during scan
shift or capture and no two columns drive the shared bus lines at once. The shift simulation of the routed
top found no select high in 2,466 shift cycles through all 19 chains (run 45). The readout outputs carry no
meaning in test mode. In functional mode ``scan_en_i`` and ``test_mode_i`` are held at 0.

Only functional mode and scan shift are timed. No capture mode is constrained.

Power
=====

Feed points
-----------

The pad ring is expected to bring one ``VDD`` and one ``VSS`` supply pad pair every 500 um, joined to the
southernmost TopMetal2 strap of each net. These 20 points a net are the sources of the top's IR drop
analysis, and the partitions are supplied through their TopMetal1 pins by the top's grid.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - x (um)
     - y (um)
   * - ``VDD``
     - TopMetal2
     - 250 + 500k, k = 0 to 19
     - 56.91
   * - ``VSS``
     - TopMetal2
     - 250 + 500k, k = 0 to 19
     - 52.71

IR drop
-------

Static IR drop is at most 3% per net across the hierarchy, 1.5% in the partition, measured from its
TopMetal1 supply pins, and 1.5% in the top, measured from the feed points to every cell and partition pin.
The drops of the two levels add. Both figures are taken at the power of the workload below.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD`` drop
     - ``VSS`` drop
     - run
   * - ``eoc_partition``
     - 1.5%
     - 0.073% (0.87 mV)
     - 0.061% (0.74 mV)
     - 45
   * - ``eoc_top``
     - 1.5%
     - 1.30% (15.6 mV)
     - 1.29% (15.5 mV)
     - 45
   * - sum of the worst drops
     - 3%
     - 1.37%
     - 1.35%
     -

Power on the workload
---------------------

Power is that of the final netlist with extracted parasitics at the typical corner (typ_1p20V_25C), with the
activity of the bench's workload run (random clusters, dense and masked noisy columns, and an output stall
followed by a serializer ready 95% of the time; ``+test=workload``), 134,053 ns long with ``clk`` at
7.5 ns and ``pclk`` at 25 ns (87,328 ns with the bench of run 40). The matrix side sustains 1,009 pixels
per cycle in that run. Glitches are not counted, and each partition counts at the power of its own run.

.. list-table::
   :header-rows: 1

   * - level
     - power (mW)
     - current at 1.20 V (mA)
     - run
   * - ``eoc_partition``, each
     - 12.46
     - 10.4
     - 45
   * - ``eoc_top``, four partitions included
     - 70.97
     - 59.1
     - 45
   * - ``eoc_top`` without the partitions (top cells and output buffer banks)
     - 21.13
     - 17.6
     - 45

Partition views and flat timing
===============================

The top is timed with the partitions as abstracts written from the routed partition, one Liberty view for
each corner and one LEF view. The top's placement uses the same views written from the placed partition
with ideal clocks, and its clock tree, routing and sign-off use those of the routed partition. The clock
tree stage stops when the two LEF views differ.

.. list-table::
   :header-rows: 1

   * - view
     - cells
     - SRAMs
     - parasitics
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - the partition's slow extraction
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - the partition's nominal extraction
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C, the kit's only fast SRAM view
     - the partition's fast extraction
   * - LEF
     - every layer that the partition uses blocked, supply pins on TopMetal1 only
     -
     -

Each Liberty view is written in a separate session with the partition's propagated clock tree, so its
arcs hold the partition's insertion delay. The top's clock tree was balanced to the insertion delay of the
routed partition's views, 2.202 ns at the slow corner and 0.987 ns at the fast corner (run 45), and the ECO
balanced the trunk's branches again on the extracted wires (runs/third_pass.rst, runs/fourth_pass.rst).

The flow also times the top flat, with the four partitions as netlists with their extractions
(``make flat-timing``), setup and hold in each mode and corner. The two analyses differ most at the
partition inputs, whose paths run on in the partition's own logic.

.. list-table::
   :header-rows: 1

   * - session
     - setup, flat
     - hold, flat
     - across a partition edge, setup and hold
   * - func, slow
     - +0.117 ns (a top register path)
     - +0.141 ns (a top register path)
     - +0.178 ns (column inputs), +0.173 ns
   * - func, fast
     - +2.023 ns
     - +0.039 ns (``scan_in_i[0]`` into partition 0)
     - +2.023 ns, +0.039 ns
   * - scan shift, slow
     - +5.681 ns
     - +0.141 ns
     - +26.778 ns, +0.173 ns
   * - scan shift, fast
     - +6.854 ns
     - +0.039 ns
     - +28.623 ns, +0.039 ns

With the partition views the same databases read +0.117 ns of setup and +0.141 ns of hold at the slow
corner and +0.060 ns of hold at the fast corner (run 77).

``make abstract-distance`` times the same top netlist and extraction both ways, with the same SDC, mode and
corner, and reports the worst slack of each path class for both checks. The distance is the views' slack
less the flat slack, so a positive figure means that the views read more slack than the partition really
has.

.. list-table::
   :header-rows: 1

   * - path class
     - setup, func, slow: flat, views, distance (ns)
     - hold, func, slow: flat, views, distance (ns)
     - hold, func, fast: flat, views, distance (ns)
   * - top register to top register
     - 0.117, 0.117, 0.000
     - 0.141, 0.141, 0.000
     - 0.060, 0.060, 0.000
   * - top port to top register
     - 1.407, 1.284, -0.123
     - 0.261, 0.261, 0.000
     - 0.062, 0.062, 0.000
   * - top register to top port
     - 2.920, 3.043, +0.123
     - 0.293, 0.293, 0.000
     - 0.088, 0.088, 0.000
   * - column inputs (strip buffers)
     - 0.178, 0.208, +0.030
     - 0.289, 0.566, +0.277
     - 0.077, 0.222, +0.145
   * - band inputs (top register to partition)
     - 0.296, 0.475, +0.179
     - 0.755, 0.899, +0.144
     - 0.333, 0.387, +0.054
   * - partition reset input
     - 0.198, 0.690, +0.492
     - 2.220, 2.295, +0.075
     - 0.942, 0.977, +0.035
   * - partition scan inputs
     - 5.222, 5.261, +0.039
     - 0.173, 0.388, +0.215
     - 0.039, 0.162, +0.123
   * - partition column outputs
     - 1.185, 1.359, +0.174
     - 0.587, 0.434, -0.153
     - 0.191, 0.100, -0.091
   * - partition band outputs
     - 2.594, 2.646, +0.052
     - 0.406, 0.365, -0.041
     - 0.070, 0.062, -0.008
   * - partition scan outputs
     - 5.983, 6.151, +0.168
     - 0.574, 0.421, -0.153
     - 0.202, 0.111, -0.091

These figures are for the databases of run 77 (``make abstract-distance``). The port delays count from the
register nearest the mean clock arrival, which the flat analysis takes over every register and the views
over the top's alone: 4.947 against 5.063 ns at the slow corner and 2.078 against 2.164 ns at the fast
corner. On a path from a top port about 0.12 ns (slow) and 0.09 ns (fast) of each setup distance comes
from the constraints. The rest comes from the views themselves. Their setup and hold arcs are scalar, and
they carry only part of the on-chip variation of the partition's own clock tree and logic: in run 40 the
setup arc at ``col_data_i[160]`` was 0.514 ns, where the partition's path gives 0.61 ns with its 5%
derates and 0.39 ns without them (runs/fourth_pass.rst). The unshared clock path to a partition register
is more than twice as long at the slow corner, so the hold arcs of the column inputs read up to 0.495 ns
more slack there (``col_fast_or_i[44]`` of partition 2), against 0.216 ns at the fast corner.

The tolerance for integration follows from that: a path into a partition input must keep 0.45 ns of setup
slack against the views (the reset input 0.60 ns), and 0.50 ns of hold slack at the slow corner and
0.25 ns at the fast corner, or be judged in a flat run. Pin by pin the largest distances of run 77 were
0.403 ns at setup (band inputs, scan shift), 0.493 ns at setup on the reset input, and 0.495 ns (slow)
and 0.216 ns (fast) at hold (column inputs). The top's ECO sizes its part of the band-input paths to the
setup tolerance. The partition's column-input budget (4.6 ns, Timing constraints) carries the on-chip
variation of the top's clock path to the partition, and its input hold budget of -0.1 ns the spread of the
four ``clk`` pins; with them the flat runs pass setup and hold in every mode and corner (run 77).

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases into ``build/handoff/LEVEL/``,
after ``make signoff`` in the same checkout, and lists them in ``build/handoff/index.csv`` with their
source database, the sha256 of both, the commit and whether each is an estimate. The views of this
release were written from the databases of run 77, at the release commit (Release 1.2 in the README).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - written by
   * - layout
     - ``LEVEL.gds``
     - the flow's final GDS, copied
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef`` with every occupied layer blocked; supply pins on TopMetal1 (partition) or
       TopMetal2 (top), and at the top also the Metal1 rail ends at the west and east die edges
   * - timing
     - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model``, one session a corner, from an SDC without the clock port's driving cell
   * - netlist
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - ``write_verilog``, without and with supply pins
   * - parasitics
     - ``LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the flow's final extraction, copied
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_scan_shift.sdc``
     - the committed SDC read on the final database and written back with ``write_sdc``, then read back in a
       fresh session with the same clocks, port delays and worst slacks

Every timing view is an estimate in two respects, which the index states: the SRAMs are timed by the
kit's Liberty models (slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m55C, whose temperature differs from
the cells' fast_1p32V_m40C), and the top's views rest on the partition's views of the same corner, whose
distance from flat timing is given above. The top's Metal1 rails end at its west and east die edges,
since its core spans the die's width, so no other Metal1 may abut those edges. The Metal5 straps over the
west output buffer bank end 0.5 um inside the west die edge (the final stage cuts them back,
runs/sixth_pass.rst); no other supply layer but TopMetal2 reaches a die edge.

Known misses
============

.. list-table::
   :header-rows: 1

   * - item
     - requirement
     - measured
     - run
   * - utilization of the top strip
     - 54%
     - 34.6% (routed); 35.4% is the bound of a band one output buffer bank high (DR-12)
     - 78
   * - outline of the top
     - at most 7,490,000 um2 (10,000 x 749 um)
     - 8,164,800 um2 (10,000 x 816.48 um)
     - 61, 78

The top is not signed off. Release 1.2's sign-off ends in SIGNOFF OPEN, with the outline goal open under
the pending list and every other check passed, slack, DRC, LVS and IR included (run 78), as those of
releases 1.0 and 1.1 did. Its setup slack is +0.117 ns and its hold slack +0.060 ns at sign-off; the flat
runs of the hierarchy pass setup and hold in every mode and corner, with +0.117 ns of setup and +0.039 ns
of hold at their worst (run 77). The outline and the utilization follow from the floorplan rule that the
band must be at least one output buffer bank high along the whole 10,000 um edge (DR-12).

The spread of the top's ``clk`` register arrivals was 0.743 ns at the slow corner and 0.329 ns at the fast
one in release 1.0 (run 45). With the banks at the ends of the band it was 1.064 ns at the tree stage of
run 61, and the leaf-level register balance brings it to about 0.25 ns at the tree stage (run 66). The
ECO then delays on purpose the registers behind three clock gates (the hit counters of partitions 1 to 3)
and four single registers (three bits of the overflow counters and a read pointer of stream 3's receive
buffer) by one to three stages of about 0.13 ns (slow), so that paths into them meet setup
(runs/seventh_pass.rst). On the extracted layout the clock report reads a spread of 0.449 ns (slow) and
0.184 ns (fast) for the top's registers, and the partitions' ``clk`` pins lie 0.053 ns apart (slow, run
78). The spread is a report, not a limit: the paths between the groups are timed.
