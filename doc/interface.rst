=======================
Interface specification
=======================

``eoc_top`` meets the pixel matrix on its north edge and the serializer, the chip controller and the
test controller on its south edge. Each of the four ``eoc_partition`` instances meets its own 50-column
sub-matrix through the top's north strip and the top's band on its south edge. This document gives what
is seen at those ports and at the registers. Structure, sizes and timing derivations are in the
specification.

Ports of eoc_top
================

Budgets are the external delays for functional mode, relative to the port's clock. An input arrives the
given time after the edge, and an output must leave the given time before the next edge. Inputs are
driven in the constraints by the cell named, and outputs drive the load named.

=================================  ====  =====  ========  ============  ================  ==================================================
port                               dir   width  clock     budget (ns)   driver or load    meaning
=================================  ====  =====  ========  ============  ================  ==================================================
``col_data_i``                     in    1024   ``clk``   4.1           ``sg13g2_buf_4``  column bus, bit 256p + r is row r of sub-matrix p
``col_fast_or_i``                  in    200    ``clk``   4.1           ``sg13g2_buf_4``  fast-OR, bit 50p + c is chip column 50p + c
``col_select_o``                   out   200    ``clk``   3.4           25 fF             column select, bit 50p + c
``ts_query_o``                     out   32     ``clk``   3.4           25 fF             queried stamp, bits 8p to 8p + 7 for sub-matrix p
``ts_tag_o``                       out   32     ``clk``   3.4           25 fF             stamp for new hits, bits 8p to 8p + 7
``clk``                            in    1      clock                   ``sg13g2_buf_8``  readout clock
``pclk``                           in    1      clock                   ``sg13g2_buf_8``  APB clock
``rst_n``                          in    1      none      asynchronous  ``sg13g2_buf_4``  readout reset, active low
``presetn``                        in    1      none      asynchronous  ``sg13g2_buf_4``  APB reset, active low
``window_strobe_i``                in    1      ``clk``   2.7           ``sg13g2_buf_4``  external window close request
``ser_data_o``                     out   32     ``clk``   3.0           10 fF             output word
``ser_valid_o``                    out   1      ``clk``   3.0           10 fF             output word valid
``ser_ready_i``                    in    1      ``clk``   3.0           ``sg13g2_buf_4``  serializer ready
``paddr``                          in    12     ``pclk``  11            ``sg13g2_buf_4``  APB byte address
``psel``, ``penable``, ``pwrite``  in    1      ``pclk``  11            ``sg13g2_buf_4``  APB control
``pwdata``                         in    32     ``pclk``  11            ``sg13g2_buf_4``  APB write data
``prdata``                         out   32     ``pclk``  11            10 fF             APB read data
``pready``                         out   1      ``pclk``  11            10 fF             always 1
``pslverr``                        out   1      ``pclk``  11            10 fF             APB error
``scan_en_i``, ``test_mode_i``     in    1      static    see text      ``sg13g2_buf_4``  0 in functional mode, 1 in scan shift
``scan_in_i``                      in    19     chain     see text      ``sg13g2_buf_4``  scan chain inputs
``scan_out_o``                     out   19     chain     see text      10 fF             scan chain outputs, 0 in the RTL
=================================  ====  =====  ========  ============  ================  ==================================================

The north ports are the first five rows, and every other port is on the south edge. Scan chain c is
clocked by ``pclk`` for c = 18 and by ``clk`` otherwise. The budgets of the scan ports are given in
Timing constraints.

Ports of eoc_partition
======================

Every partition port is timed on ``clk``. The budget column names the row of Timing constraints that
derives the partition's figure from the top's. Every output is a register output and is 0 while ``rst_n``
is low. ``col_select_o`` passes an AND gate with ``test_mode_i`` after its register (see `Integration
notes`_).

==============================  =======  ======  =====  ==========================  ================  ==========================================================
port                            dir      width   edge   budget                      driver or load    meaning
==============================  =======  ======  =====  ==========================  ================  ==========================================================
``col_data_i``                  in       256     north  matrix bus and fast-OR      ``sg13g2_buf_4``  column bus, line r is pixel row r
``col_fast_or_i``               in       50      north  matrix bus and fast-OR      ``sg13g2_buf_4``  fast-OR of each column for the stamp on ``ts_query_o``
``col_select_o``                out      50      north  matrix select and stamps    20 fF             one-hot or zero column select
``ts_query_o``                  out      8       north  matrix select and stamps    20 fF             stamp queried with a select or a map query
``ts_tag_o``                    out      8       north  matrix select and stamps    20 fF             stamp for new hits, 0 after reset
``clk``                         in       1       south  clock                       ``sg13g2_buf_8``  readout clock
``rst_n``                       in       1       south  readout reset               ``sg13g2_buf_4``  synchronized readout reset, active low
``window_close_i``              in       1       south  window, mask and credit     ``sg13g2_buf_4``  one-cycle pulse, the open window closes
``window_ts_i``                 in       8       south  window, mask and credit     ``sg13g2_buf_4``  stamp of the closing window, valid with ``window_close_i``
``column_mask_i``               in       50      south  window, mask and credit     ``sg13g2_buf_4``  1 masks the column (read, words discarded, not counted)
``stream_credit_i``             in       1       south  window, mask and credit     ``sg13g2_buf_4``  one pulse per word freed in the top's receive buffer
``stream_data_o``               out      32      south  stream, hit count and hold  20 fF             stream word
``stream_valid_o``              out      1       south  stream, hit count and hold  20 fF             one word sent at this edge
``hit_words_o``                 out      2       south  stream, hit count and hold  20 fF             hit words (0 to 2) written into the first-level barrel
``hold_o``                      out      1       south  stream, hit count and hold  20 fF             pending windows at or above ``HOLD_THRESHOLD``
``scan_en_i``, ``test_mode_i``  in       1 each  south  scan inputs                 ``sg13g2_buf_4``  scan controls
``scan_in_i``                   in       4       south  scan inputs                 ``sg13g2_buf_4``  scan chain inputs
``scan_out_o``                  out      4       south  scan outputs                20 fF             scan chain outputs, 0 in the RTL
==============================  =======  ======  =====  ==========================  ================  ==========================================================

Matrix protocol
===============

Both sides of the matrix interface are registered. Edges are rising ``clk`` edges, and a value "loaded at
edge n" is the register's value during the cycle after edge n. The matrix samples a partition output at
edge n+1 when the partition loaded it at edge n.

Column read
-----------

====  ==============================================  ==============================================
edge  partition                                       matrix
====  ==============================================  ==============================================
n     loads ``col_select_o`` with bit c and           
      ``ts_query_o`` with stamp S                     
n+1   may load the next select                        samples the select and S, then drives
                                                      ``col_data_i[r]`` = 1 for every pixel r of
                                                      column c holding a hit tagged S
n+2   captures ``col_data_i``                         clears the pixels that it drove
====  ==============================================  ==============================================

A selected column is always captured, because reading resets its pixels. At most one bit of
``col_select_o`` is set at a time, and the partition raises one select per cycle at most.
``ts_query_o`` matters only at an edge that loaded a select or a map query, and the matrix may drive
anything on ``col_data_i`` after any other edge and anything on ``col_fast_or_i`` after every edge but e+3
(see `Window close and map query`_).

Window close and map query
--------------------------

A hit that arrives in the cycle after edge k is tagged with the value of ``ts_tag_o`` that the matrix
sampled at edge k. ``ts_tag_o`` is 0 after reset.

====  ===============================================================================================
edge  event
====  ===============================================================================================
e     the partition samples ``window_close_i`` = 1 with ``window_ts_i`` = S and loads ``ts_tag_o`` with S+1
e+1   the matrix samples S+1, so hits arriving in the cycle after e+1 or later belong to S+1, earlier ones to S
e+2   the partition loads ``ts_query_o`` with S and ``col_select_o`` with zero (map query)
e+3   the matrix samples the query and drives ``col_fast_or_i[c]`` = 1 for every column c holding a
      hit tagged S
e+4   the partition captures ``col_fast_or_i`` as the map of window S
====  ===============================================================================================

The map query takes the edge e+2 from the sweep, and a select due at that edge waits one cycle.
``window_ts_i`` always equals the value of ``ts_tag_o`` before the close, and S+1 is taken modulo 256.
Closes reach all four partitions at the same edge, at least 8 cycles apart.

Matrix behaviour
----------------

The partition relies on these rules only, and the testbench's matrix model follows them. How a pixel
treats a second hit before it is read is the matrix's own behaviour and does not change the partition's.

* A read clears exactly the pixels that it drove, and a map query clears nothing.
* ``col_fast_or_i`` and ``col_data_i`` reflect the pixels as they are when the query is sampled.
* Every pixel is cleared while the readout reset is asserted (see `Integration notes`_).

A masked column is selected and read like any other, so its pixels are cleared, but none of its words
leaves the partition and ``hit_words_o`` does not count them. The mask bit is taken at the select.

Partition stream
================

A word is transferred at every edge at which ``stream_valid_o`` is 1, and the top always accepts it. The
partition starts with ``STREAM_CREDITS`` credits after reset, spends one per word and regains one per
``stream_credit_i`` pulse, so it never has more than ``STREAM_CREDITS`` words outstanding. For each
window the stream carries the window header, the window's hit words (sub-matrix field 0) and the window
end word, one window after the other in stamp order, also for empty windows. ``hit_words_o`` and
``hold_o`` are registered, and ``hold_o`` is a level.

Output stream
=============

``ser_data_o`` and ``ser_valid_o`` are registered. A word is transferred at an edge at which
``ser_valid_o`` and ``ser_ready_i`` are both 1. Once ``ser_valid_o`` is 1 it stays 1, with
``ser_data_o`` unchanged, until the word is transferred. ``ser_data_o`` carries no meaning while
``ser_valid_o`` is 0. With ``ser_ready_i`` held high the stream sustains one word per cycle.

The stream is a sequence of frames, one for every window that closes, in stamp order from stamp 0 after
each readout reset and modulo 256. A frame is the window header, the hit words, the window end word and
the trailer, in the formats of the specification. The hit words of a frame come in sub-matrix order,
all of sub-matrix 0 first and sub-matrix 3 last. Within one sub-matrix the words of each quarter
(zones 8k to 8k+7, one sparsifier) come in ascending column and then ascending zone, while words of
different quarters may interleave in any order. A window with no unmasked hit still gives a frame of
three words (header, end word and trailer) with a word count of 2. A deferred close gives no frame, because the window runs on.

Window timing at the ports
==========================

Windows close as the specification's window rules state. With the timer alone, the partitions see closes
exactly ``WINDOW_LENGTH`` cycles apart (8 cycles for values below 8). ``window_strobe_i`` is sampled at
every edge while the readout domain is out of reset. A strobe sampled at edge k reaches the partitions
as a close at edge k+3 when the minimum length is already met in the cycle after edge k, and otherwise
three edges after the cycle in which it is met. A strobe sampled while ``CONTROL.strobe_enable`` is 0 is
ignored and not remembered, and a pending strobe is dropped when ``strobe_enable`` is cleared. A strobe
sampled at the edge that applies a configuration load follows the new ``strobe_enable``.

APB protocol
============

The slave follows APB3 with a 32-bit data bus. ``pready`` is always 1, so every transfer is one setup
phase (``psel`` = 1, ``penable`` = 0) and one access phase (``psel`` = 1, ``penable`` = 1), and completes
at the edge that ends the access phase. A write takes effect at that edge. ``prdata`` and ``pslverr`` are
driven during the access phase and are 0 at all other times. ``prdata`` is 0 for writes and for every
transfer that gets PSLVERR.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - access
     - condition
     - outcome
   * - any
     - address not in the register map, including ``paddr[1:0]`` other than 0
     - PSLVERR, no effect
   * - write ``STATUS``, ``HIT_COUNT_p`` or ``OVERFLOW_COUNT_p``
     - always
     - PSLVERR, no effect
   * - write ``CONTROL``, ``WINDOW_LENGTH`` or ``COLUMN_MASKi``
     - ``STATUS.load_busy`` or ``STATUS.readout_in_reset`` is 1
     - PSLVERR, no change
   * - write ``SNAPSHOT``
     - ``STATUS.snapshot_busy`` or ``STATUS.readout_in_reset`` is 1
     - PSLVERR, no snapshot
   * - read ``HIT_COUNT_p`` or ``OVERFLOW_COUNT_p``
     - ``STATUS.readout_in_reset`` is 1
     - PSLVERR, ``prdata`` 0
   * - any
     - the setup phase was not sampled by the APB domain out of reset (see `Resets at the ports`_)
     - PSLVERR, no effect

Every other transfer succeeds, and a read of ``SNAPSHOT`` returns 0.

A ``STATUS`` read whose setup phase is sampled at a rising ``pclk`` edge more than 5 ns after ``rst_n``
falls shows ``readout_in_reset`` = 1. The slave takes the conditions above from a copy of the readout
reset state synchronized into ``pclk``, which rises later. A transfer that completes at one of the first
three rising ``pclk`` edges after ``rst_n`` falls may therefore be served as if the readout domain were
running. The bit and the copy fall together.

Register map
============

Addresses are byte addresses, word aligned. Unlisted bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 10 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CONTROL``
     - RW
     - 0x3
     - [0] ``timer_enable``, [1] ``strobe_enable``
   * - 0x004
     - ``WINDOW_LENGTH``
     - RW
     - 133
     - [15:0] window length in ``clk`` cycles, values below 8 act as 8 and read back as written
   * - 0x008
     - ``STATUS``
     - RO
     - see text
     - [0] ``load_busy``, [1] ``snapshot_busy``, [2] ``readout_in_reset``
   * - 0x00C
     - ``SNAPSHOT``
     - WO
     - none
     - a write takes a snapshot of all eight counters, the data is ignored
   * - 0x010 + 4i, i = 0 to 6
     - ``COLUMN_MASK0`` to ``COLUMN_MASK6``
     - RW
     - 0
     - bit j masks chip column 32i + j, ``COLUMN_MASK6`` has bits [7:0] only
   * - 0x040 + 8p, p = 0 to 3
     - ``HIT_COUNT_p``
     - RO
     - 0
     - snapshot of the hit word counter of sub-matrix p
   * - 0x044 + 8p, p = 0 to 3
     - ``OVERFLOW_COUNT_p``
     - RO
     - 0
     - snapshot of the overflow counter of sub-matrix p

After an APB reset ``STATUS`` reads ``load_busy`` = 1 until the reload has finished and ``snapshot_busy``
= 0. A transfer that completes at the fifth rising ``pclk`` edge after ``rst_n`` falls, or later, reads
``load_busy`` = 1 until the reload after that readout reset has finished. ``readout_in_reset`` reads 1 in
a transfer that completes at the fourth rising ``pclk`` edge after ``presetn`` rises, and as the readout
domain stands from then on. ``readout_in_reset`` is 1 while ``rst_n`` is low and while its synchronizer
has not released. A transfer that completes at one of the first four rising ``pclk`` edges after the
readout domain leaves reset reads 1, and a later one reads 0.

The hit word counter of sub-matrix p counts every hit word that partition p writes into its first-level
barrel, which is every unmasked hit word that will appear in the output, counted earlier. The overflow
counter counts the deferred closes during which the top's registered copy of that partition's ``hold_o``
was 1. A deferral is counted at the ``clk`` edge before the one at which its close would have reached the
partitions. Both are 32 bits wide, wrap, and are cleared by the readout reset.

Configuration load
------------------

A successful write to ``CONTROL``, ``WINDOW_LENGTH`` or a ``COLUMN_MASKi`` sets ``load_busy`` at the edge
that completes it, so the next configuration write is refused until ``load_busy`` falls. Software that
changes several registers polls ``STATUS`` between the writes. The readout domain takes the whole
configuration at one ``clk`` edge between the write and the fall of ``load_busy``. From that edge the
window generator uses the new control bits and length, and the partitions take the new mask bits at
their next selects. A column already selected keeps the mask bit it was selected with.

With both clocks at their functional periods, ``load_busy`` falls within 11 ``pclk`` edges of the edge
that completes the write.

Counter snapshot
----------------

A successful write to ``SNAPSHOT`` sets ``snapshot_busy``. The readout domain copies all eight counters
at one ``clk`` edge after the write, and the eight readable registers then change together at one
``pclk`` edge while ``snapshot_busy`` is still 1. Once ``snapshot_busy`` has fallen, the readable
registers hold that copy, unless a readout reset has withdrawn the snapshot (see `Where requests
meet`_). With both clocks at their functional periods, ``snapshot_busy`` falls within 9 ``pclk`` edges
of the edge that completes the write.

Resets at the ports
===================

While ``rst_n`` is low, ``col_select_o``, ``ts_query_o``, ``ts_tag_o`` and ``ser_valid_o`` are 0, and
``window_strobe_i``, ``ser_ready_i``, ``col_data_i`` and ``col_fast_or_i`` are ignored. The readout
domain leaves reset at the second rising ``clk`` edge after ``rst_n`` rises, and its registers take new
values from the third. Hits that arrive after ``rst_n`` rises are tagged 0 and belong to window 0, whose
length counts from the release. Until the reload after the reset has been applied, the window generator
works with the reset configuration.

While ``presetn`` is low, every access phase completes with PSLVERR and ``prdata`` 0. The APB domain leaves
reset at the second rising ``pclk`` edge after ``presetn`` rises. A transfer whose setup phase is sampled
at the third rising edge or later is served, and one whose access phase ends at the third edge or earlier
gets PSLVERR without effect. In test mode both synchronizers pass the reset pins straight through.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - requests
     - outcome
   * - map write and sweeper read-ahead on the scan buffer at one edge
     - the write goes first and the read is retried at the next edge, costing one sweep slot at most
   * - map query and a column select at one edge
     - the map query goes first and the select waits one cycle
   * - write and read on one first-level barrel bank at one edge
     - both proceed on different addresses, because a word is read no earlier than the edge after its
       write and the concentrator stalls before it could overwrite an unread word
   * - write and read on one output buffer bank at one edge
     - both proceed on different addresses, for the same reasons
   * - APB write to a configuration register while it is being loaded
     - PSLVERR, no change, and the load in progress completes with the values written before
   * - read of a configuration register during a load
     - the value written, which the readout domain may not use yet
   * - ``SNAPSHOT`` write during a snapshot
     - PSLVERR, and the running snapshot completes
   * - counter read during a snapshot
     - returns either the previous or the new snapshot, the order is free, and all eight registers change
       at the same edge
   * - strobe during a hold
     - the due close is deferred, counts as one overflow for each holding partition, and the deferral
       clears the strobe
   * - strobe inside the minimum length, or several strobes in one window
     - one close, at the minimum length, or at once when the window is already older
   * - timer and strobe due in the same cycle
     - one close
   * - ``WINDOW_LENGTH`` loaded below the current window's age
     - the close is due at once, subject to the minimum length
   * - window close during a readout reset
     - none is sent or taken, because the window generator and the partitions are in reset together,
       and a close in flight is lost with its queued windows
   * - strobe during a readout reset
     - ignored
   * - readout reset during a configuration load
     - the shadow registers take the reset values, and a complete reload starts after
       ``readout_in_reset`` falls
   * - APB reset during a configuration load
     - the load is either applied whole with the values written or discarded, never in part, and the
       reset values are loaded after ``presetn`` ends
   * - readout reset during a snapshot
     - the snapshot is withdrawn, and the readable registers either keep their previous values or
       receive eight values taken at one edge before the reset
   * - APB reset during a snapshot
     - the snapshot is discarded and the readable registers read 0
   * - access in the first cycle after ``presetn`` ends
     - PSLVERR by the reset rule above
   * - access in the first cycle after the readout reset ends
     - ``STATUS`` and configuration reads succeed, counter reads get PSLVERR until ``readout_in_reset``
       falls, and configuration writes get PSLVERR until the reload has finished
   * - mask change while the column is in flight
     - the mask bit taken at the select applies

Integration notes
=================

The matrix must be reset with the readout reset. Every pixel must be cleared, and no hit stored, while
``rst_n`` is low. A readout reset discards the pending windows, and without the matrix reset their
pixels would come out in window 0 after the reset.

A readout reset can cut the frame on ``ser_data_o`` short. The receiver drops a frame whose trailer never
arrived and starts again at the next window header, with stamps starting from 0.

An APB reset returns the readout domain to the register reset values once the reload after it has
finished. The chip controller writes the configuration again after every APB reset.

``window_strobe_i`` must be synchronous to ``clk``. In functional mode ``scan_en_i`` and ``test_mode_i``
are held at 0.

While ``test_mode_i`` is 1, every bit of ``col_select_o`` is 0 whatever the select registers hold, so
scan shift and capture never select a column and no two columns drive the shared bus lines at once.
The readout output has no meaning in test mode.

The top's supply is fed from the pad ring on the south edge. The pad ring is expected to bring one
``VDD`` and one ``VSS`` supply pad pair every 500 um, joined to the southernmost TopMetal2 strap of each
net at x = 250 + 500k um (k = 0 to 19), where the strap centre lines lie at y = 56.91 um (``VDD``) and
y = 52.71 um (``VSS``). These 20 points a net are the sources of the top's IR drop analysis. The
partitions are supplied through their TopMetal1 pins by the top's grid.

The pin order files for the matrix (north) and serializer (south) neighbours are ``doc/pins/eoc_top_north.csv``
and ``doc/pins/eoc_top_south.csv``. They are generated from the routed top by ``make pin-orders``
(``scripts/pin_order.tcl``), one row per pin with its port, bit, column or group, edge, layer and centre, and
the chip integration notes describe them.
