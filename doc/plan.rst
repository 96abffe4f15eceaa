================================
End-of-column readout periphery
================================

moneywort-eoc is the digital end-of-column periphery of a 200 x 256 binary pixel matrix with a 50 um
pitch, built for a vertex tracker layer. It reads one active column per cycle in each of four 50-column
sub-matrices, encodes the hits in 8-pixel zones, sorts them by time window and sends framed 32-bit words
to the serializer at up to one word per cycle. On the chip it is a strip 10,000 um wide, with the matrix
to the north and the serializers and pad ring to the south. The process is IHP SG13G2, restricted to the
approved cell list described under `Cell list`_.

The zone encoding, the scan buffer, the sparsifiers, the barrels and the concentrator tree follow the
APSEL6D readout, described in the thesis *Progettazione di readout digitale veloce di matrici a pixel
integrato su ASIC per applicazioni in fisica di alta energia*, sections 2.3 (Il Readout) and 2.4 (Lo
stadio di uscita).

The design has two levels. The partition is hardened once and placed four times, and the top holds the
merge, the framing, the window timing and the register slave.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - synthesized cells
     - SRAM macros
   * - partition
     - ``eoc_partition``
     - ``u_partition0`` to ``u_partition3``
     - 17,188 each
     - 1 x RM_IHPSG13_1P_256x64_c2_bm_bist, 2 x RM_IHPSG13_2P_256x32_c2_bm_bist
   * - top
     - ``eoc_top``
     - 1
     - 7,541 own
     - 2 x RM_IHPSG13_2P_256x32_c2_bm_bist

The placed levels hold many more standard cells than synthesis gives them, as listed under `Sizes`_.

The partition has four parameters. The top instantiates it without overrides.

========================  =======  =======  ==============================================
parameter                 default  legal    sets
========================  =======  =======  ==============================================
``BARREL_DEPTH``          12       8 to 16  entries of each second-level barrel
``COLUMN_QUEUE_DEPTH``    4        4        column queue entries and sweeper credits
``STREAM_CREDITS``        8        8        words in flight on the partition stream
``HOLD_THRESHOLD``        252      252      pending windows at which ``hold_o`` rises
========================  =======  =======  ==============================================

``BARREL_DEPTH`` is the value that brings the partition nearest 18,000 cells in trial synthesis. Counted
in the flat netlist without buffers and tie cells, the trial on the first complete RTL gave 14,287 cells
at depth 8, 17,742 at 12, 18,495 at 13 and 20,426 at 16, so the depth stays at 12. The RTL of run 20 gives
17,188 at 12. It can never be below 8, because one column
can put eight words into one barrel.

RTL revisions
=============

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - revision
     - commits
     - change
   * - 1
     - up to ``af48727``
     - the RTL of releases 1.0 (``fa2c026``) and 1.1 (``375ad71``)
   * - 2
     - from ``c8ec580``
     - top only: the snapshot request ends only at its acknowledge, the handshake's readout side follows
       the APB reset, and ``STATUS.readout_in_reset`` comes from ``pclk`` registers (see `Resets and
       configuration reload`_). The partition is unchanged.

Data path
=========

Partition
---------

At every window close the partition receives ``window_close_i`` with the stamp of the closing window on
``window_ts_i``. It moves ``ts_tag_o`` to the next stamp at once, so that the matrix tags later hits with
it, and two cycles later queries the matrix for the closed stamp with ``col_select_o`` at zero. The
fast-OR map of the 50 columns comes back two cycles after the query and is written with its stamp into
the scan buffer, a 256 x 64 single-port SRAM used as a circular FIFO. The cycle-level matrix protocol is
given in the interface specification.

The sweeper searches a map in five groups of ten columns. A flag for each group that holds a fired
column is taken when the map is captured and stored with it, so each select takes the lowest fired
column of the lowest flagged group, and the flags left over show whether it is the window's last. One
search serves every select. Its input is the window in progress, with the columns already selected
removed, or at a window's first select the next window. The next window is the oldest scan buffer entry,
which the sweeper reads ahead of time into a register at the macro outputs, or the captured map itself
when that is the oldest window not yet read ahead. This is the case while the map is written into an
empty scan buffer, while it is the buffer's only entry and while its own read is under way, and taking
the map counts as its read. An idle sweeper, one that has loaded every select of the earlier windows by
the close edge, therefore loads a window's first select 5 edges after the edge that samples its close,
and a sweeper still on the window before when the map is captured loses no edge between the two but to
a map query. From a backlog in the scan buffer, a window with a single select or an empty map
is followed by one idle edge, because the read ahead takes two cycles.

The sweeper raises one bit of ``col_select_o`` per cycle for each fired column in ascending order, with
``ts_query_o`` set to the entry's stamp. Masked columns are selected as well, because reading a column is
what resets its pixels. Each select carries its column, its stamp and two flags through the two-cycle
matrix loop: ``last`` marks the last column of the window, and ``masked`` is ``column_mask_i`` of that
column at select time. A window with an empty map gives a single marker entry, flagged ``masked`` with
``last`` set, and no select. No flag marks a window's first column, because the concentrator opens a
window at the first entry that follows the previous window end.

The captured column enters the column queue with its column, stamp and ``last`` flag. For an unmasked
column the entry also holds the 256 lines, a flag for each of the 32 zones that has a hit, and for each
sparsifier the number of hit zones in its lower four and in its upper four zones. A masked column or a
marker holds no lines and no zone flags. At the queue head the two half counts give the number of words
that each sparsifier will write: its hit zones, or one window end word for a ``last`` entry in which it
has no hit. The queue keeps the free space of each barrel, subtracts an entry's words when the entry
leaves and adds the entries that the concentrator popped one cycle after the pop. An entry leaves only
when every barrel has room for its words.

Each of the four sparsifiers takes 64 lines of the column (eight zones) and produces, in one cycle from the
registered column word to its registered outputs, up to eight 21-bit words packed in ascending zone
order. A masked entry gives no hit word. For a ``last`` entry the final word gets ``last`` set, or, when
the sparsifier has no unmasked hit, a single window end word carrying the stamp is written with ``last``
set. Each sparsifier feeds its own barrel, a flop FIFO of ``BARREL_DEPTH`` 22-bit entries that accepts
zero to eight entries and gives up to two per cycle.

The concentrator builds each window in the first-level barrel. It has two slots per cycle, and every
barrel entry that it pops, hit or window end, takes one, as do the window header and the window end word.
A window opens at the first barrel entry that follows the previous window end, with the header in one
slot and the lowest barrel's head in the other. The barrels are then popped lowest first, and one barrel
may give both entries of a cycle, but none is popped past its ``last`` entry before the end word. Once
every barrel has popped its ``last`` entry of the window, the end word takes the second slot of that
cycle, or the first slot of the next cycle when both were used. Window end entries are consumed and not
written. Words of one barrel keep their order, and words of different barrels may interleave in any
order. The stamp of the header, the hit words and the end word comes from the concentrator's own window
counter, which starts at 0 after reset, and every window end entry carries the same stamp. An empty
window takes three cycles: the header with barrel 0's end entry, the end entries of barrels 1 and 2, then
barrel 3's with the end word.

The concentrator works in two cycles. In the first it decides the pops and the use of the two slots from
the barrel heads, and it registers that decision together with the head and second entry of every
barrel and the window stamp in a decision stage. In the second it builds the words from the stage and
loads them into the first-level barrel. The pops reach the barrels' head pointers in the first cycle,
so the slot rules above are unchanged and a barrel can be popped in every cycle.

The first-level barrel holds 512 words in two 256 x 32 two-port SRAMs, even word addresses in bank 0 and
odd ones in bank 1, with port A writing and port B reading. The words of the decision stage are loaded
into a write register at the pins of each bank, and the bank is written at the next edge. The
concentrator stalls while fewer than two words are free, counted before the edge with the words in the
decision stage and in the write registers as used, because up to four words are then on their way to the
banks. The barrel is read one word per cycle into a read data register at the pins of each bank, at most
two words ahead of the stream. A word moves from there into ``stream_data_o`` with ``stream_valid_o``
only while the partition holds a stream credit, and the credit is spent at that edge. ``hit_words_o`` is
loaded with the number of hit words at the edge that loads them into the write registers.

Top
---

Each partition stream passes one repeater register in the top band and enters a receive buffer of eight
words. Every word that leaves the buffer returns one pulse on ``stream_credit_i`` through a register and a
repeater.

The final concentrator looks at the heads of all four receive buffers in the same cycle. For window W it
sends one chip window header, the hit words of partition 0 up to its end word, then those of partitions
1, 2 and 3, then one chip window end word, and moves on to W+1. Partition headers and end words are
consumed and not forwarded, each as it reaches its buffer head, and an empty partition block takes no
output cycle. The chip header leaves once any partition header has been consumed, and a partition whose
block has ended keeps its next header at the head until the chip end word has left. Hit words leave with
the sub-matrix number in bits [29:28]. The output is one word per cycle to the formatter.

The output formatter passes every word into the output buffer and appends a frame trailer after each
window end word, holding its input for the trailer's cycle. A frame is one window: header, hit words,
end word and trailer. The frame streams as it arrives, so no field ahead of the data depends on later
data. The output buffer is built like the first-level barrel (512 words, two 256 x 32 two-port banks,
even and odd words). A word read from it passes a read data register at the bank pins and a three-entry
skid buffer, bypassed while empty, into the output register that drives ``ser_data_o`` and
``ser_valid_o``. The output register loads while ``ser_ready_i`` is high or ``ser_valid_o`` is 0, and a
transfer flag registers ``ser_valid_o`` and ``ser_ready_i`` together at every edge. A read is issued
while fewer than four words lie between the read and the serializer, counting the word transferred at
the last edge as gone. The output register and the three skid entries hold four words, so no word is
lost whatever the pattern of ``ser_ready_i``, and one word per cycle is sustained while it is high.

The window generator sends the window closes to all four partitions in the same cycle (see `Windows and
time stamps`_). The hit counters keep, for each sub-matrix, a 32-bit count of hit words (the sum of
``hit_words_o``) and a 32-bit count of deferred closes during which that partition held ``hold_o``. Both
wrap and are cleared by the readout reset. A register stage in the top band carries the close and its
stamp to the partitions and brings their ``hold_o`` and ``hit_words_o`` back. The APB slave holds the
control bits, the window length and the 200 column mask bits, which reach the readout domain as one
configuration load, and gives read access to snapshots of the eight counters.

Special cases
-------------

A masked column is read and its pixels are reset, but none of its words leaves the partition and none is
counted. When the masked column is the last of its window, each sparsifier still writes the window end
word.

A partition that has reached the hold threshold raises ``hold_o``. While the top's registered copy of any
``hold_o`` is high, every due close is deferred chip-wide, the open window runs on with its stamp, and the
overflow counter of each holding partition increments once per deferral. No partition ever drops a
window, because a dropped window would put the final merge out of step until the next reset.

The resets of each domain alone are described under `Resets and configuration reload`_.

Word and frame formats
======================

The partition works on 21-bit words, which the barrels hold with a ``last`` bit as 22-bit entries. A
barrel holds only hit and window end words, and type 11 is never produced.

===========  =================  ===========================================================
bits         field              value
===========  =================  ===========================================================
[21]         ``last``           final entry of the window in this barrel (barrel entry only)
[20:19]      type               00 hit, 01 header, 10 window end, 11 reserved
[18:13]      column             column in the sub-matrix, 0 to 49 (hit), 0 (window end)
[12:8]       zone               0 to 31, sparsifier k owns zones 8k to 8k+7 (hit), 0 (window end)
[7:0]        pattern or stamp   bit i is pixel row 8 x zone + i (hit), window stamp (window end)
===========  =================  ===========================================================

Every word on the partition stream, the final concentrator output and ``ser_data_o`` has 32 bits.

===================  ==========================================================================
type [31:30]         fields
===================  ==========================================================================
00 hit               [29:28] sub-matrix p, [27] 0, [26:19] window stamp, [18:13] column,
                     [12:8] zone, [7:0] pattern
01 window header     [29:27] 0, [26:19] window stamp, [18:0] 0
10 window end        [29:27] 0, [26:19] window stamp, [18:0] 0
11 frame trailer     [29:16] word count, [15:0] CRC-16
===================  ==========================================================================

On a partition stream the sub-matrix field is 0, and the final concentrator fills it in. The chip column
of a hit is 50p + column, and its pixel rows are 8 x zone + i for every set pattern bit i. The trailer
word count covers the header through the end word. A window holds at most 200 x 32 = 6,400 hit words, so
the count never exceeds 6,402 and fits its 14 bits.

The scan buffer entry holds the stamp in bits [7:0], the column map in bits [57:8] (bit 8 + c for
column c) and the group flags in bits [62:58] (bit 58 + g set when a column from 10g to 10g + 9 fired).
Bit 63 is 0.

CRC-16
======

The trailer carries CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, no reflection and no
final XOR. It covers every word of the frame from the window header through the window end word, each
word fed most significant bit first. Over the bytes of "123456789" this CRC is 0x29B1. Two frames
computed with the same definition serve as references for the testbench.

.. list-table::
   :header-rows: 1

   * - frame
     - words
     - trailer
   * - empty window, stamp 0
     - 0x40000000, 0x80000000
     - 0xC0021AD6
   * - stamp 5, one hit in sub-matrix 3, column 49, zone 31, pattern 0x81
     - 0x40280000, 0x302E3F81, 0x80280000
     - 0xC003DBBE

Windows and time stamps
=======================

The window generator counts the cycles of the open window, the current cycle included. The count is 1
in the first cycle after the readout reset, a close or a deferral, and it stops at 0xFFFF. A close is
due in a cycle when the count has reached ``MIN_WINDOW`` and either the timer or a strobe asks for it.
The timer asks when ``CONTROL.timer_enable`` is set and the count has reached ``WINDOW_LENGTH``. A strobe
asks when ``CONTROL.strobe_enable`` is set and ``window_strobe_i`` was high at the previous edge or a
strobe is pending. A strobe that does not make a close due stays pending while ``strobe_enable`` stays
set, until the next close or deferral, so a strobe inside the minimum length merges into the close at the
minimum, and several strobes in one window give one close.

The stamp register holds the stamp of the last closed window. It is 255 after the readout reset, so the
first window is window 0. A due close with every registered ``hold_o`` low advances the stamp by one
modulo 256 and loads the close register, and one more register in the top band sends ``window_close_i``
with that stamp to the four partitions. A due close with any ``hold_o`` high is deferred, so the count
restarts and the stamp stays. Without strobes or holds a window is exactly ``WINDOW_LENGTH`` cycles long,
or ``MIN_WINDOW`` cycles for smaller values.

The minimum length ``MIN_WINDOW`` is 8 cycles. It is set by the fixed cost of a window, the work that
every window brings even with no hit:

================================  ==================  ================================================
resource                          capacity            fixed cost per window
================================  ==================  ================================================
sweeper select slot               1 per cycle         map query and empty-window marker, 2 cycles
scan buffer port                  1 access per cycle  map write and entry read, 2 cycles
concentrator                      2 slots per cycle   header, four end entries and end word, 3 cycles
partition stream                  1 word per cycle    header and end word, 2 cycles
output, formatter to serializer   1 word per cycle    header, end word and trailer, 3 cycles
================================  ==================  ================================================

The concentrator and the output are the tightest resources at 3 cycles a window. A window of at least 6
cycles keeps the fixed cost at half of the output or less, and 8 leaves 5 of every 8 output cycles to
hits at the shortest windows. Closes at least 8 cycles apart are also longer than the 5-cycle loop of the
hold flag (see `Hold threshold`_), so a close never passes a hold that an earlier close raised.

Hold threshold
==============

A partition counts as pending every window whose close it has seen and whose last entry has not yet
entered the column queue. A window stops counting as pending at the second edge after its last select,
and an empty window at the second edge after its marker's slot, the first edge after its map query that
loads ``ts_query_o`` with its stamp and no select. The matrix holds hits of every pending window and of
the open window, each under its own 8-bit stamp, so at most 255 windows may be pending. ``hold_o`` is
registered and high while the pending count is at least ``HOLD_THRESHOLD`` (252).

The loop from a close to the deferral of a later close takes 5 cycles. When the partition takes a close at
edge e, its pending count changes at e, ``hold_o`` at e+1, the top's copy of ``hold_o`` at e+2, the window
generator's close register at e+3 and the close register in the top band at e+4, and the partition would
take the next close at e+5 at the earliest. Closes are at least 8 cycles apart, so no close passes the
flag and the pending count never exceeds 252. The three spare stamps below 255 would absorb the closes
that slipped through a loop of up to 32 cycles, which leaves room for added register stages in the loop.

Column queue depth
==================

A select can never be refused, so the sweeper raises one only with a credit in hand. It starts with
``COLUMN_QUEUE_DEPTH`` credits, spends one per select and per empty-window marker, and gets one back when
an entry leaves the queue. The loop from a select to the use of its returned credit is 4 cycles:

====  ==================================================================
edge  event
====  ==================================================================
n     ``col_select_o`` register loaded, credit spent
n+1   matrix samples the select and ``ts_query_o``
n+2   ``col_data_i`` captured into a column queue entry
n+3   entry leaves (earliest) into the sparsifier registers, credit returned
n+4   the returned credit allows a new select
====  ==================================================================

Four selects are in flight at every edge, so a queue of four entries sustains one column per cycle. One
more register in the loop would allow four selects in five cycles, 819 pixels per cycle for the chip,
well short of the figure required under `Throughput`_.

Stream credits and receive buffer
=================================

A partition sends a stream word only with a credit, starting with ``STREAM_CREDITS`` after reset. The
top returns one credit for every word that leaves its receive buffer, so a buffer of
``STREAM_CREDITS`` words can never overflow. The credit loop takes 6 cycles:

====  =================================================================
edge  event
====  =================================================================
m     ``stream_valid_o`` and ``stream_data_o`` loaded, credit spent
m+1   repeater register in the top band
m+2   word written into the receive buffer
m+3   final concentrator takes the word (earliest), credit register set
m+4   credit repeater register in the top band
m+5   partition samples ``stream_credit_i``
m+6   the returned credit allows a new word
====  =================================================================

Six credits sustain one word per cycle. The eight credits and the eight-entry receive buffer leave two
cycles of margin for a further register stage on either path.

Latency
=======

The limit is 20 cycles from the edge that captures an active column to the edge at which its first output
word is loaded into ``ser_data_o`` with ``ser_valid_o``, with ``ser_ready_i`` high and no other word ahead
of it. When the column is the first hit of its window, its first output word is the chip window header of
its frame. The windows of all four partitions reach the final concentrator in step, so the header count
is 16 cycles in every case. A hit word that leaves the concentrator with the header follows at 17. The
latest first hit word comes at 18, either behind three window end entries in its own partition (a hit in
barrel 3 alone) or as the only hit of a window in partition 3, where it waits at the final concentrator
for the end words of the three empty blocks.

==========================================  ===========  ====================
register reached                            header edge  latest hit word edge
==========================================  ===========  ====================
column captured in the column queue         0            0
sparsifier output registers                 1            1
barrel                                      2            2
concentrator decision stage                 3            5
first-level barrel write registers          4            6
first-level barrel write                    5            7
first-level barrel read                     6            8
read data register at the SRAM pins         7            9
``stream_data_o``                           8            10
repeater register in the top band           9            11
receive buffer                              10           12
final concentrator output                   11           13
output buffer write registers               12           14
output buffer write                         13           15
output buffer read                          14           16
read data register at the SRAM pins         15           17
``ser_data_o``, skid buffer bypassed        16           18
==========================================  ===========  ====================

Throughput
==========

Each partition reads one column of 256 pixels per cycle, and the output carries one word per cycle. The
map query and a scan buffer read that loses to a map write each cost at most one sweep cycle per window,
1.5% of the sweep at the default window of 133 cycles, and the change from one window to the next costs
no other cycle, except the idle edge after a window with a single select or an empty map taken from a
backlog (see `Partition`_). The testbench prints these figures:

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - limit
   * - ``FIGURE pixels_per_cycle``
     - ``+test=workload``
     - the sum over the four partitions of 256 times the edges that load a column select, divided by the
       edges, counted once for the chip, at which a fired column of any sub-matrix is still unselected
       in a window whose map has been captured,
       counted while ``ser_ready_i`` is high in the sweep phases of the run
     - at least 1,004
   * - ``FIGURE out_words_per_cycle``
     - ``+test=workload``
     - words transferred divided by the edges with ``ser_ready_i`` high at which a word is transferred
       or the reference model holds a closed window whose trailer has not been taken, measured while
       the serializer is ready at random 95% of the time after a stall and through the drain that
       follows. Every word in a receive buffer, the final concentrator, the formatter or the output
       buffer belongs to such a window, as do the words still in the partitions.
     - at least 0.98
   * - ``FIGURE backlog_words_per_cycle``
     - ``+test=merge_stall``
     - the same count with one hit word in each sub-matrix in every window of 8 cycles, over 1,250
       windows with the serializer always ready after a backlog of 350 windows built with it stopped.
       The windows keep closing during the measurement, so the output buffer runs empty when the final
       concentrator is slower than the output. At least 20 windows must wait at every close of the
       measurement, so that the pipeline latency never lowers the figure, and no close may be deferred.
     - at least 0.98
   * - ``FIGURE latency_cycles``
     - ``+test=latency``
     - largest count defined under `Latency`_, from the capture edge of the window's first selected
       unmasked column with a hit to the edge that loads its chip header, over windows with one hit in
       each sub-matrix in turn, one hit in every sub-matrix and one hit in sub-matrix 3 alone
     - at most 20

Testbench runs
==============

``tb/run.sh`` builds the testbench in Verilator and runs each of the following with its own stimulus.
Every run checks the output stream, the port timing and the register accesses against the reference
model, and ends with a drain and a counter snapshot.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
   * - ``+test=workload``
     - random clusters, dense and masked noisy columns, and an output stall followed by a serializer
       ready 95% of the time; after its figures, directed sections that fill a barrel, pop two columns
       back to back, send long blocks and close windows at their boundary (runs/mutants.rst)
   * - ``+test=latency``
     - single hits at the edges and the middle of the column range, for the latency figure
   * - ``+test=backpressure``
     - short serializer ready patterns, and a long stall that defers closes and counts overflows
   * - ``+test=short_windows``
     - window lengths below and near the minimum, strobes alone and with the timer
   * - ``+test=masks``
     - mask writes during traffic
   * - ``+test=readout_reset``
     - readout resets during traffic, with deep queues, and in 1 ns and 2 ns steps around snapshots
   * - ``+test=config_reset``
     - APB and readout resets at each delay after configuration writes, and in 1 ns steps around loads
   * - ``+test=window_edges``
     - hits around the close edge, and the select order and timing of the sweep
   * - ``+test=apb_reset``
     - APB resets during traffic, accesses during and right after them, and resets around snapshots
   * - ``+test=registers``
     - the whole address space, refused writes, register widths, back-to-back accesses and a snapshot
       in test mode, then the test mode case below
   * - ``+test=merge_stall``
     - the window patterns of the merge models, with the first-level barrels kept full, then the
       backlog case of ``FIGURE backlog_words_per_cycle``
   * - ``+test=random``
     - random configuration, traffic and serializer ready

These twelve runs are the sign-off bench, and they drive the design through its ports alone. In the
test mode case, 25 columns of each sub-matrix fire in each of four windows of 64 cycles while
``test_mode_i`` is high and ``scan_en_i`` is low. ``col_select_o`` must stay 0 in every cycle. Test
mode ends 15 cycles into the last sweep, and every sub-matrix must show its select in that same cycle.
The model is stopped meanwhile, so both resets follow and normal operation is checked again.
``tb/run.sh test_mode`` and ``tb/run.sh output_rate`` run the test mode case or the backlog case alone
after the reset.

``tb/reset_injection.sh`` runs the top in Icarus Verilog, where a reset that cuts into a handshake is
modelled by forcing the crossing's source bits to unknown, or to a mix of old and reset values that
changes bit by bit, for 1 to 3 ns or one ``clk`` period after the reset falls. It sweeps an APB reset in
1 ns steps across a configuration load and requires the shadow configuration to hold only the values
before the write, the written values or, after ``presetn`` has risen, the reset values. It sweeps a
readout reset in 1 ns steps across a snapshot and requires the counter reads that follow to return the
previous copy or a complete copy of the counters at one ``clk`` edge. At every ``pclk`` edge it also
requires that the configuration transfer registers load only while no request or acknowledge is up. It
reads and forces nets inside the design, so it is kept apart from the sign-off bench, and ``make
reset-injection`` runs it.

``scripts/scan_shift.py`` shifts a pattern through every chain of the placed netlist and also requires
every bit of ``col_select_o`` to stay 0 in every shift cycle.

Resets and configuration reload
===============================

``rst_n`` resets the readout domain (``clk``) and ``presetn`` the APB domain (``pclk``). Both assert
asynchronously and are released through a two-stage ``reset_sync`` in the top. The synchronized readout
reset is the partitions' ``rst_n``. A second ``reset_sync`` in the ``clk`` domain, asserted by ``presetn``
alone, clears the readout side of the snapshot handshake and the counter holding register. The readout
side of the configuration handshake follows the readout reset alone. In test mode every synchronizer
passes its reset pin straight through.

A readout reset alone returns every readout register but the counter holding register (see below) to its
reset value. The queued windows are discarded, the stamps start again from 0, the counters clear, the
shadow configuration takes the register reset values and ``ser_valid_o`` falls, which can cut a frame
short. The APB domain runs on, and its registers keep their values. ``STATUS.readout_in_reset`` is set
while the readout domain is in reset and until the APB decisions have seen its release (see below). The
matrix must be reset together with the readout domain (see the integration notes in the interface
specification), because otherwise the pixels of the discarded windows would come out in window 0 after
the reset.

An APB reset alone returns the APB registers, the readable counter snapshots and the counter holding
register to their reset values and discards a snapshot in progress. A configuration load in progress is
either applied whole or not at all (see below). The readout domain keeps running with its shadow
configuration.

When either reset ends, the whole configuration (``CONTROL``, ``WINDOW_LENGTH`` and the 200 mask bits) is
loaded again into the shadow registers, and configuration writes get PSLVERR until that load is done. A
load runs as a four-phase request and acknowledge handshake. It starts at the ``pclk`` edge that
completes a configuration write, or at the edge at which an owed reload may begin. At the next edge the
APB side copies the whole configuration into the transfer registers, and one edge later it raises the
request. At the ``clk`` edge after it sees the request, the readout side copies the transfer registers
into the shadow registers and raises the acknowledge. A partial configuration is therefore never
applied. The transfer registers load at no other time, and a load starts only after the previous
handshake has finished, so they hold still from before the request rises until the acknowledge has
been seen low again. Configuration writes are refused while ``STATUS.load_busy`` is set, which covers
the whole sequence. A readout reset seen at any time during a load owes another complete load, which
starts only after ``readout_in_reset`` has fallen. The APB side decides this from a copy of
``readout_in_reset`` synchronized into ``pclk``, because the readout reset state reaches ``pclk`` from a
flop that the reset sets asynchronously.

An asynchronous clear that reaches the enable of a clock gate at an arbitrary time can let the bank
behind it take part of its bits. The transfer registers therefore have no reset, and the readout side
of the configuration handshake is not cleared by the APB reset, so that ``presetn`` never changes data
that the readout side may be copying. The only flop that opens the transfer registers' gates is cleared
by the APB reset, and an APB reset that arrives at the edge that loads them may leave them with part of
their bits. The same reset then holds the request low at the next edge, so such a load is never
requested. An APB reset after that edge leaves the transfer registers whole, and the readout side
either takes a request that was already up, applying the written configuration, or never sees it. The
reload after ``presetn`` ends then applies the reset values.

A request that the APB reset clears can still reach the readout side through its synchronizer. The
readout side has finished with it by the fourth ``clk`` edge after ``presetn`` falls (30 ns), and the
APB side loads the transfer registers again at the sixth ``pclk`` edge after ``presetn`` rises at the
earliest (125 ns), so the two never overlap at the functional clock periods. The transfer registers
are the only flops without a reset. Nothing reads them before the first load after reset, because the
readout side copies them only while a request is up.

The readout reset state reaches ``pclk`` through a ``sync_2ff`` that the readout reset sets
asynchronously, so that a reset shorter than a ``pclk`` cycle is still seen. Its output changes
asynchronously to ``pclk`` when it rises, so the APB slave's decisions (PSLVERR and the write enables of
the configuration registers) and the withdrawal of a snapshot take a copy passed through a second
``sync_2ff``, which follows the first by two ``pclk`` edges. The ``STATUS`` bit is the OR of that copy and
a register that samples the first ``sync_2ff`` at every ``pclk`` edge. A read whose setup phase is
sampled after the reset asserted therefore shows it, the bit falls together with the copy, and
``prdata`` changes only at ``pclk`` edges. The sampling register has the access phase to settle before
the master samples ``prdata``.

A counter snapshot uses the same kind of handshake. The readout side copies all eight counters at one
edge into a holding register and raises the acknowledge one edge later. The APB side loads the eight
readable registers at the edge at which it sees the acknowledge while its request is still set, and
drops the request at that edge. Only the acknowledge ends a request, so every acknowledge that the APB
side sees belongs to the request that is up, and ``snapshot_busy`` falls once for each accepted write.
The readout side and the holding register are cleared by the APB reset alone, which holds the readable
registers in reset at the same time. The readout side therefore completes every handshake through a
readout reset, and the holding register changes only at the copy for a request that is up.

A readout reset withdraws the snapshot. If the APB side's synchronized copy of ``readout_in_reset`` is 1
at any edge while its request is up, the readable registers are not loaded for that request, and the
handshake runs to its end. A copy that a readout reset cuts into is acknowledged at the next ``clk``
edge, after the reset has set the status. Both pass a two-stage synchronizer into ``pclk``, so the APB
side sees the reset no later than the acknowledge, and such a copy is never loaded.

Clock-domain crossings
======================

====================================  ========  ========  ===================================================
signal                                from      to        scheme
====================================  ========  ========  ===================================================
``rst_n``                             pin       ``clk``   ``reset_sync``, asynchronous assertion, release
                                                          after two ``clk`` edges
``presetn``                           pin       ``pclk``  ``reset_sync``, the same on ``pclk``
``presetn``                           pin       ``clk``   ``reset_sync`` clearing the counter holding
                                                          register and the readout side of the snapshot
                                                          handshake
synchronized readout reset            ``clk``   ``pclk``  ``sync_2ff`` set asynchronously by the readout
                                                          reset, giving ``readout_in_reset``
``readout_in_reset``                  ``pclk``  ``pclk``  ``sync_2ff`` in the APB slave and one in the
                                                          snapshot handshake, for the APB decisions,
                                                          because the input rises asynchronously, and
                                                          a sampling register for ``STATUS``
configuration request                 ``pclk``  ``clk``   ``sync_2ff``, four-phase handshake
configuration acknowledge             ``clk``   ``pclk``  ``sync_2ff``
configuration data, 218 bits          ``pclk``  ``clk``   transfer registers without reset, loaded one
                                                          edge before the request rises and held still
                                                          by the handshake, copied into the shadow
                                                          registers one edge after the synchronized
                                                          request
snapshot request                      ``pclk``  ``clk``   ``sync_2ff``, four-phase handshake
snapshot acknowledge                  ``clk``   ``pclk``  ``sync_2ff``, raised one ``clk`` edge after the
                                                          copy
counter holding register, 256 bits    ``clk``   ``pclk``  held still by the handshake, loaded at one edge
                                                          after the synchronized acknowledge
====================================  ========  ========  ===================================================

``window_strobe_i`` is synchronous to ``clk`` and timed against its input budget, and ``scan_en_i`` and
``test_mode_i`` are constant in each mode, so none of them is a crossing.

Clocks and modes
================

==========  ========  ==============  ====================================================
clock       ``func``  ``scan_shift``  domain
==========  ========  ==============  ====================================================
``clk``     7.5 ns    50 ns           partitions and every top unit except the APB slave
``pclk``    25 ns     50 ns           ``apb_registers`` and the APB side of both handshakes
==========  ========  ==============  ====================================================

``clk`` comes from the serializer's PLL and ``pclk`` from the chip controller, and the two are
asynchronous. ``pclk`` may have any period of 25 ns or more. Setup uncertainty is 0.2 ns and hold
uncertainty 50 ps. Setup and hold are signed off at slow_1p08V_125C with 5% OCV, and hold also at
fast_1p32V_m40C. The kit's SRAM views exist for the fast corner only at -55 C (fast_1p32V_m55C), and they
are used in that corner with the -40 C cell library. In ``scan_shift`` the case analysis holds
``scan_en_i`` and ``test_mode_i`` at 1, and the functional port budgets do not apply.

Scan and clock gating
=====================

Every flop is a scan flop except the first stage of each synchronizer. The flow inserts the chains, and the
RTL only declares the scan ports, with ``scan_out_o`` tied to 0. Chains never cross a clock domain,
because the approved list has no lockup latch.

=========  =======  =============================================================
level      chains   contents
=========  =======  =============================================================
partition  4        all ``clk`` flops
top        19       chain 4p+c is partition p's chain c, passed straight through
                    to ``scan_in_i[4p+c]`` and ``scan_out_o[4p+c]``. Chains 16 and 17
                    hold the top's ``clk`` flops and chain 18 its ``pclk`` flops.
=========  =======  =============================================================

Every register bank of 8 bits or more with a load enable is clocked through a ``clock_gate`` (the kit's
``sg13g2_slgcp_1``), whose test enable is driven by ``scan_en_i``. This covers the column queue entries,
the barrel entries, the sparsifier output registers, the APB, transfer and shadow configuration
registers and the counter holding and readable registers.

A partition's 50 columns share its 256 bus lines, and in normal operation at most one select is high.
A scan pattern sets about half of the select flops at once, so each partition forces every
``col_select_o`` bit to 0 while ``test_mode_i`` is 1, with an AND gate between the sweeper's select
register and the port. In functional mode the gate passes the register unchanged.

Cell list
=========

The approved list is built from the kit's typical Liberty (``sg13g2_stdcell_typ_1p20V_25C``) at build
time by ``scripts/cell_list.tcl``, which only removes cells. Each cell is judged by the attributes of
its Liberty group, and a cell that several rules match is recorded under the first of them in the order
of the table below. The remaining cells are written to ``build/cells/approved.txt`` and the removed
ones, each with its rule, to ``build/cells/removed.txt``. Every cell outside the approved list is
``dont_use`` in Yosys and OpenROAD. The script stops when a rule matches no cell, because the kit has
then changed, and when the two drives of an AND-OR-invert or OR-AND-invert function rank differently by
name and by area.

On the installed kit the script reads 84 cells, removes 18 and keeps 66. Cell names below omit the
``sg13g2_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - rule
     - removes
     - cells removed
   * - ``latch``
     - every cell with a latch group, except the integrated clock gates
       (``clock_gating_integrated_cell``)
     - ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
   * - ``tristate``
     - every cell with a ``three_state`` output
     - ``ebufn_2``, ``ebufn_4``, ``ebufn_8``, ``einvn_2``, ``einvn_4``, ``einvn_8``
   * - ``bus_hold``
     - every cell with a ``bus_hold`` driver type
     - ``sighold``
   * - ``delay``
     - every ``dlygate`` cell whose single output passes its input
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``, ``dlygate4sd3_1``
   * - ``mux4``
     - every cell with the ``mux4`` footprint
     - ``mux4_1``
   * - ``set_reset``
     - every flop with both a clear and a preset
     - ``sdfbbp_1``
   * - ``weak_complex_gate``
     - the weaker cell of each AND-OR-invert or OR-AND-invert function that the kit offers in exactly
       two drives
     - ``a21oi_1``

The clock gates ``lgcp_1`` and ``slgcp_1``, the ties, the antenna diode, the fillers and the decaps stay
on the list. Synthesis and every repair step use only the list, and hold is fixed with buffers. The
audit of each level's final netlist, tie, filler, clock and hold cells included, must show no instance
outside it.

Sizes
=====

Placed cells by class
---------------------

The plan sized the partition at 18,000 cells and the top at 11,000 own cells, both counted as synthesized
logic without buffers and ties. The placed levels also hold the cells that the flow adds: the clock
trees, the buffers of repair, hold, ports and scan enable, the ties, the antenna diodes and the fill.
``scripts/cell_breakdown.tcl`` (``make cell-breakdown``) sorts every instance of a level's database into
the classes below by the names and masters that the flow's commands give it (``place*`` from
timing-driven global placement, ``fanout*``, ``wire*`` and ``max_length*`` from ``repair_design``,
``rebuffer*`` from ``repair_timing``, ``hold*`` from hold repair, ``clkbuf_*`` and ``clkload*`` from the
tree builder, for example). It fails when an instance falls in no class, or when the classes do not add
up to every instance of the block.

The table is from the databases of the release run (run 45, ``make signoff`` from an empty build folder
at ``cb03ce4``). Areas are the masters' outlines. The counts in the sections below are from runs 20 and
24. Since then the partition's tree was lightened (1,600 to 1,324 clock buffers) and its inputs from the
top got a hold budget (732 to 1,455 hold buffers); the top's tree gained the far-leaf repeaters and the
register balance (1,522 to 1,733 clock buffers), with which its hold buffers fell from 1,908 to 604, and
its north input strip buffers became ``sg13g2_buf_4`` (14,936 to 21,599 um2 for the strip). The other
classes moved by less than 8%, but for the partition's 35 to 39 antenna diodes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - class
     - partition cells
     - partition area (um2)
     - top own cells
     - top own area (um2)
   * - synthesized flops
     - 3,977
     - 252,555
     - 3,150
     - 200,092
   * - synthesized clock gates
     - 118
     - 3,640
     - 96
     - 2,961
   * - synthesized combinational
     - 13,093
     - 127,917
     - 4,295
     - 40,599
   * - scan enable tree
     - 585
     - 5,808
     - 464
     - 4,625
   * - clock tree buffers
     - 1,324
     - 60,057
     - 1,733
     - 67,839
   * - clock tree dummy loads
     - 194
     - 1,566
     - 148
     - 873
   * - hold buffers
     - 1,455
     - 10,560
     - 604
     - 4,384
   * - port buffers
     - 466
     - 3,467
     - 157
     - 1,199
   * - strip buffers
     - 0
     - 0
     - 1,488
     - 21,599
   * - repair buffers
     - 4,058
     - 31,672
     - 2,152
     - 26,434
   * - repair gate clones
     - 0
     - 0
     - 0
     - 0
   * - tie cells
     - 838
     - 6,082
     - 732
     - 5,313
   * - antenna diodes
     - 39
     - 212
     - 2,002
     - 10,897
   * - standard cells without fill
     - 26,147
     - 503,536
     - 17,021
     - 386,814
   * - tap cells
     - 0
     - 0
     - 0
     - 0
   * - fillers
     - 65,700
     - 742,523
     - 126,842
     - 1,705,745
   * - decaps
     - 0
     - 0
     - 0
     - 0
   * - SRAMs
     - 3
     - 285,714
     - 2
     - 192,533
   * - hardened blocks
     - 0
     - 0
     - 4
     - 6,299,597
   * - all instances
     - 91,850
     - 1,531,773
     - 143,869
     - 8,584,688

The kit has no tap cell, and the decaps are approved but never placed, because they break M1.b on this
kit. No repair in these runs cloned a gate.

These counts replace the plan's estimates. The partition is 17,188 synthesized and 26,147 placed
standard cells, and the top has 7,541 synthesized and 17,021 placed own standard cells. No cell is added
or removed to meet an estimate.

Partition cells
---------------

Synthesis gives the partition 17,188 cells at ``BARREL_DEPTH`` 12 (3,977 flops, 118 clock gates and
13,093 combinational cells), 4.5% under the 18,000 of the plan. The other 8,513 placed cells are the
flow's, and the 18,000 never counted them.

* Repair buffers (4,058): 3,127 are kept from the repair inside timing-driven global placement, which
  found 963 nets over the Liberty fanout limit of 8 at its first pass. ``repair_design`` added 915 more
  over placement, the clock tree stage, global routing and the ECO, and ``repair_timing`` 16. Of the
  4,058, 3,722 are ``sg13g2_buf_1``.
* Clock tree (1,600 buffers and 199 dummy loads), described under `Clock tree size`_.
* Ties (838): every tie load has its own tie cell. 721 of them hold SRAM pins, mostly the bit masks,
  the BIST inputs and the write data of the barrel banks' read port, and 117 hold flop data inputs.
* Hold buffers (732): 731 from ``repair_timing``, 449 of them at the clock tree stage and the rest at
  global routing and in the ECO, and one inserted by the ECO's own hold step.
* Scan enable tree (585): 4,095 scan enable pins in groups of eight, four levels deep.
* Port buffers (466): 456 from ``buffer_ports`` and 10 on the scan, reset and test mode ports.
* Antenna diodes (35).

By area the synthesized logic is 383,842 um2 of the 510,786 um2, and the clock tree buffers are the
largest flow class with 72,576 um2 (14.2%). The floorplan's growth factors hold in product. Placement
(run 20's ``5_place.odb``, 428,538 um2) added 11.7% to the synthesized area against the estimated 13%,
and the clock tree, hold buffers and later repair added 19.2% of the placed area against 18%, 17.3% of it
for the tree and its dummy loads. Together that is a factor of 1.331 against the estimated 1.333, and the
routed partition stands at 51.4% utilization against the 52% target.

Top cells
---------

The plan estimated the top's own logic at 11,000 cells averaging 24.3 um2, a quarter of them flops. The
top's units hold mostly registers (receive buffers, counters, APB, transfer and snapshot registers), and
synthesis gives them 7,541 cells: 3,150 flops (42%), 96 clock gates and 4,295 combinational cells. The
flops are 400 more than estimated and the other cells 3,859 fewer, with an average of 32.3 um2, so the
synthesized area of 243,685 um2 is 9% under the estimated 267,300 um2.

The flow adds 10,751 own cells to them, against the 1,488 strip buffers and 5% of growth estimated:

* Repair buffers (2,318): 1,656 from timing-driven global placement, 566 from ``repair_design``, 518 of
  those ``wire*`` buffers of the 1,000 um wire length limit, and 96 from ``repair_timing``.
* Antenna diodes (2,014): 1,914 on the nets that cross a partition's edge, whose antenna areas the
  partition's view does not carry, and 100 from ``repair_antennas``.
* Hold buffers (1,908), all from ``repair_timing``, 1,528 of them at the clock tree stage.
* Clock tree (1,522 buffers and 148 dummy loads), described under `Clock tree size`_.
* Strip buffers (1,488), one under each north port.
* Ties (732): 508 hold SRAM pins, 218 hold flop resets inactive, 5 feed synchronizer first stages and
  one feeds the output buffer of the tied-high ``pready``.
* Scan enable tree (464) and port buffers (157).

The top's own standard cells come to 390,005 um2 against the 0.304 mm2 estimated. Placed (run 21, the
placement of run 24) the top had 12,406 own cells and 292,516 um2, and the clock tree, hold buffers,
diodes and later repair added 5,886 cells and 97,489 um2.

Clock tree size
---------------

``clock_tree_synthesis`` clusters the sinks in groups of eight within 60 um and inserts a buffer every
buffer distance along the tree's longer wires. The top's tree adds the trunk to the four partition pins,
the balance stages, the far-leaf repeaters and the register balance stages of its clock tree stage. The dummy loads are the tree
builder's own balancing cells, mostly ``sg13g2_inv_1``.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 22 14

   * - level and run
     - buffer distance (um)
     - clock buffers
     - of them delay buffers
     - dummy loads
     - buffer masters
     - buffer area (um2)
   * - partition, run 20
     - 100
     - 1,600
     - 72
     - 199
     - all ``sg13g2_buf_16``
     - 72,576
   * - top, run 24
     - 100
     - 1,522
     - 57
     - 148
     - 1,410 ``sg13g2_buf_16``, 101 ``sg13g2_buf_8``, 11 ``sg13g2_buf_2``
     - 66,440
   * - partition, run 30
     - 150
     - 1,355
     - 69
     - 205
     - all ``sg13g2_buf_16``
     - 61,463
   * - top, run 37
     - 100
     - 1,555
     - see the text
     - 148
     - mostly ``sg13g2_buf_16``, with the trunk's and far-leaf repeaters' ``sg13g2_buf_8``
     - 67,146
   * - partition, run 45
     - 150
     - 1,324
     - 75
     - 194
     - all ``sg13g2_buf_16``
     - 60,057
   * - top, run 45
     - 100
     - 1,733
     - 46, and 183 register balance stages
     - 148
     - 1,369 ``sg13g2_buf_16``, 168 ``sg13g2_buf_8`` (123 far-leaf repeaters, 45 trunk), 196 ``sg13g2_buf_2`` (183
       register balance, 11 trunk balance, 2 ECO branch balance)
     - 67,839

The partition's tree serves 3,977 flops and 118 clock gates. In run 20 the tree builder chose
``sg13g2_buf_16`` (45.36 um2) for every one of its 1,528 buffers and 72 delay buffers, so that the tree
takes 14.2% of the partition's standard-cell area. Each row names its buffer distance, because the
distance sets how many buffers the tree's wires carry. At 150 um (run 30) the partition's tree lost 245
buffers, almost all of them repeaters on the H-trees' straight runs, and every clock net kept a fanout of 8
at most. At 200 um eight gated roots drove 16 branches, over the fanout limit, so 150 um is the lightest
tree that the limit allows with this builder (runs/third_pass.rst). The fanout limit alone needs about 500
leaf buffers and 120 gated roots for 3,977 flops behind 118 gates; the rest are the binary branch points
of the tool's H-trees, which no setting of it removes.

Floorplan
=========

Partition floorplan
-------------------

The partition is 2,480 um wide, so that each one lies under its own 2,500 um of columns with a 20 um
channel to its neighbour. Its height is derived from the synthesized netlist by the floorplan script at
every run, so that standard cells and macros fill 52% of the core after clock tree synthesis and repair.
Utilization at both levels is standard-cell area without filler and decap, plus macro area, over core
area. The core is the die less 4.80 um (ten sites) on the east and west sides and one 3.78 um row at the
north and south.

The script takes the standard-cell area of the netlist without the buffers that synthesis inserted,
because placement buffers the design again, and adds the area that replacing every flop with its scan
version will add. Two growth factors, both estimates, follow: 13% for the port, fanout and tie cells and
the timing repair of placement, as seen on the first placement runs, and 18% for the clock tree, the
hold buffers and the repair after it. The table gives the figures at ``BARREL_DEPTH`` 12. The netlist
and macro areas are read from the design and the kit's LEF views, and every figure after them is an
estimate.

.. list-table::
   :header-rows: 1

   * - item
     - basis
     - area (um2)
   * - synthesized standard cells
     - 17,125 cells and 2 tie cells, buffers removed
     - 325,436
   * - scan flops
     - 3,977 flops replaced with their scan twins
     - 57,727
   * - placement growth
     - 13% (estimate)
     - 49,811
   * - clock tree, hold buffers and repair
     - 18% (estimate)
     - 77,936
   * - macros
     - 784.48 x 118.78 um, 2 x 702.83 x 136.97 um
     - 285,714
   * - total
     -
     - 796,624
   * - core at 52%
     - 2,470.08 um wide
     - 1,531,969

The core then needs 620.2 um, which rounds up to an even number of rows, 166 rows or 627.48 um. The die is
2,480 x 635.04 um, and the expected utilization after repair is 51.4%. These are the figures of the
floorplan run at commit ``2dfb8ca``; the script recomputes them from each synthesis.

The three SRAMs are placed flush with the south edge of the core, mirrored (MX) so that their pins face
north to the logic, with channels of 80 um between them for the south pins (80.00 um west and 80.05 um
east, where the bank width is rounded to the site grid). The macro row is centred in the core.

==============  =================================  =====================  ===============
role            macro                              x (um)                 y (um)
==============  =================================  =====================  ===============
scan buffer     RM_IHPSG13_1P_256x64_c2_bm_bist    64.80 to 849.28        3.78 to 122.56
barrel bank 0   RM_IHPSG13_2P_256x32_c2_bm_bist    929.28 to 1,632.11     3.78 to 140.75
barrel bank 1   RM_IHPSG13_2P_256x32_c2_bm_bist    1,712.16 to 2,414.99   3.78 to 140.75
==============  =================================  =====================  ===============

Rows are cut around each macro with a halo of 4.80 um east and west and one row north. The two rows
beyond the halo along each pin edge carry a soft placement blockage, which keeps them for the read data
registers and the SRAM input hold buffers. Nothing the north pins feed may sit south of an SRAM, because
the SRAMs block Metal1 to Metal4.

The capture registers, the column queue bits and the select registers stand under their own north pins,
so that bit slices stay local. Sparsifier k and barrel k are placed under quarter k of the column bus,
and the concentrator with the sweeper's map and priority logic sits at the centre.

All partition pins are on Metal4, at least two tracks (0.96 um) apart. Column bus line r lies at
x = 15.84 + 9.6 r um: 20 Metal4 tracks apart and centred on the die to the nearest track, so the lines
run from 15.84 to 2,463.84 um and sparsifier k's 64 lines land over quarter k. The fast-OR and select
pins of column c lie midway between bus lines, inside the column's slot from 50c - 10 to 50c + 40 um
(clipped to the die), and the 16 stamp pins take the free slots nearest the centre of the die, from
1,134.24 to 1,355.04 um. On the south edge the west channel
holds ``rst_n``, ``window_close_i``, ``window_ts_i``, ``column_mask_i`` and ``hold_o``, and the east
channel holds the stream, ``hit_words_o`` and the scan pins. ``clk`` is alone at x = 1,672.32 um, the
centre of the east channel between the two barrel banks, six tracks from its neighbours, at the same x
in every partition.

Partition signals are routed on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps over the
SRAMs (whose supply pins run north and south on Metal4) and TopMetal1 straps, and the partition's supply
pins are on TopMetal1.

Top floorplan
-------------

The top die is 10,000 um wide. Three standard-cell rows (11.34 um) run along the north edge and hold one
buffer for each of the 1,488 north ports, fixed under its pin, because a port that meets only a
partition pin fails sign-off's port buffer rule. The buffers that drive partition inputs must be no
weaker than the ``sg13g2_buf_4`` that the partition's constraints assume. Top ports on the north edge lie
exactly over the partition pins that they feed.

The four partitions sit just south of the strip with partition p at x = 2,500p + 10 um. The band south
of them holds the top's logic and the two output buffer banks, one at each end of the south edge: the
even bank (``u_output_formatter.u_buffer_even``) flush with the core's west edge and the odd bank
(``u_buffer_odd``) flush with its east edge, mirrored with their pins facing north, each with a 10 um
halo. The band is 42 rows (158.76 um): 39 rows for a bank and its halo and 3 more above them, of which
the first two carry each bank's read data registers, tie cells and hold buffers. The band's last
row, whose upper edge meets the partitions' south edge, holds no cells and no rails: its Metal1 VDD
rail ran into the partitions' obstructions (four shorts in run 18) and was cut under each partition,
which left that row's cells fed from the channels only (7.95% VDD drop in run 18). With the partition
height above, the top die is 10,000 x 816.48 um.

``clk`` enters at the centre of the south edge (x = 4,999.68 um). East of it lie ``ser_data_o``,
``ser_valid_o``, ``ser_ready_i``, ``rst_n`` and ``window_strobe_i``, west of it ``pclk``, ``presetn``, the
APB port, ``scan_en_i``, ``test_mode_i`` and the top's own scan chains, each group 20 um from ``clk``.
Each partition's scan chains come out directly under that partition. The flow writes the exact
positions into the pin order file of each level.

The four partition streams run east and west in the band on Metal5, each with one register stage and
repeaters, to the receive buffers and the final concentrator near the centre, and TopMetal1 carries the
north-south links and the clock trunk. TopMetal2 carries only the top's power grid, which joins the
partitions' TopMetal1 supply pins.

Top band
^^^^^^^^

Every unit of the band except the output buffer serves all four partitions or the south pins at the
centre: the final concentrator merges the four streams, the configuration crossing feeds four mask
buses, the window generator and the counters serve all four, and the formatter's output leaves at the
centre. The banks are reached only by the formatter's two buses, so they stand at the ends of the band,
where no other net passes them.

Release 1.0 had the banks side by side at the centre of the south edge, where they blocked Metal1 to
Metal4 over 1.43 mm, and the streams, masks, formatter buses and counters crossed them on Metal5 or in
the rows above. The crossing count (``scripts/band_crossing.tcl``, nets with pins on both sides of a cut
through the middle of a bank or between the banks) on run 46's placement:

.. list-table::
   :header-rows: 1

   * - group
     - west bank
     - centre
     - east bank
   * - column masks and shadow registers
     - 107
     - 106
     - 105
   * - partition streams and credits
     - 79
     - 50
     - 48
   * - formatter and bank buses
     - 44
     - 85
     - 88
   * - window close, stamps and holds
     - 10
     - 10
     - 5
   * - counters and read-back, scan, clock, reset, other
     - 15
     - 12
     - 19
   * - total
     - 255
     - 263
     - 265

The masks alone cost about 100 nets at any cut, since the APB registers sit on one side and two
partitions on the other, and the final concentrator and the formatter each needed buses from both
halves. That crossing needed 20 rows above the banks, and the band's area was set by it: with 12 rows
global routing overflowed on 444 gcells, with 8 the clock tree stage read -3.66 ns and global routing
overflowed on 70,671, and with 4 the tree's legalization failed (runs/fifth_pass.rst).

With the banks at the ends, 51 and 50 nets cross the middle of the west and east bank at placement
(runs 60 and 61), 49 and 48 of them that bank's own data and address lines and the rest scan connections, and
nothing crosses between the units of the band. The price is distance: the write bus (the stage
registers' 32 data bits, row address and enables) and the read address and enables run about 4.3 mm
from the formatter to each bank, and each bank's 32 read data bits run up to 5.0 mm back to the output
stage at the centre. No cycle is added. The write data and address come from registers, the read enables
from the comparison of the read and written pointers, and the read data pass the read data register at
the bank's pins, so each bus has a cycle, less its logic, for its repeaters (see `Top band timing`_).

Three things fill the rows above a bank: its 64 read data registers' share (32 a bank, each placed over
its data output pin in the first row above the halo by ``flow/top/bank_registers.tcl``, since global
placement pulled them up to 1.5 mm towards the formatter), its tie cells, and the hold buffers at its
inputs. One tie cell a load gave about 250 tie cells a bank, which with one row above the halo pushed
the read data registers away and with none put them in the north strip. The pins of one bank within
24 um of each other (one bit column of the macro) now share a tie cell, at most eight to a tie
(``flow/top/bank_ties.tcl``), which leaves 46 a bank. With these two changes two rows of cells above each
bank suffice. One row did not: global routing overflowed on 11, 657 and 672 gcells (runs 52, 57 and 58)
or ended 1.055 ns short of setup (run 54), with the ties shared, with the read data registers at their
pins and with the top's faster adders as well (runs/fifth_pass.rst). The band
therefore keeps 3 rows above the banks, the last of them empty.

Top band timing
^^^^^^^^^^^^^^^

The worst path into and out of each bank on the routed top of run 68 (the current flow, which is not
signed off), with the extracted parasitics at the slow corner for setup and at the fast corner for hold
(``make bank-timing``; the names drop ``u_output_formatter.`` and ``$_DFF_PN0_``)::

   bank          path    check  slack (ns)  start -> end
   even (west)   into    setup   0.249      read_pointer_q[4]/Q -> u_buffer_even.u_macro/B_ADDR[3]
   even (west)   into    hold    1.220      stage_data_q[23]/Q -> u_buffer_even.u_macro/A_DIN[23]
   even (west)   out of  setup   2.180      u_buffer_even.u_macro/B_DOUT[5] -> capture_even_data_q[5]/D
   even (west)   out of  hold    1.461      u_buffer_even.u_macro/B_DOUT[31] -> capture_even_data_q[31]/D
   odd (east)    into    setup   0.556      read_pointer_q[2]/Q -> u_buffer_odd.u_macro/B_MEN
   odd (east)    into    hold    0.975      stage_data_q[13]/Q -> u_buffer_odd.u_macro/A_DIN[13]
   odd (east)    out of  setup   2.226      u_buffer_odd.u_macro/B_DOUT[6] -> capture_odd_data_q[6]/D
   odd (east)    out of  hold    1.436      u_buffer_odd.u_macro/B_DOUT[29] -> capture_odd_data_q[29]/D

The read address and enables, 4.3 mm from the read pointer, are the banks' closest paths; before the
ECO they had missed by up to 1.10 ns (run 61), on a net that global routing had taken through the north
strip (runs/fifth_pass.rst). The read data, registered at the bank's pins, have 2.2 ns to spare. The
top's worst path in run 68 is elsewhere, the carry of a hit counter at the band's centre.

Top strip utilization
^^^^^^^^^^^^^^^^^^^^^

The top strip is the core outside the four partitions: the band, the three rows of the north strip, the
two 20 um channels and the 10 um margins beside the partitions, 1.751 mm2 in all. Its utilization counts
the standard cells (no filler, decap or tap) and the two output buffer banks over that area.

The band cannot be lower than one bank and its halo, 136.97 um plus 10 um, which takes 39 rows, and it
runs the whole 10,000 um of the south edge because the partitions stand on it. Without any row above the
banks the strip would be 1.638 mm2, and the routed top of run 45 (0.387 mm2 of cells, 0.193 mm2 of banks)
would fill it to 35.4%, which is the upper bound of this floorplan. The target of 54%, and the outline
goal derived from it (7.49 mm2), would need a band about 60 um lower than one bank. Both stay open
(DR-12), measured at 34.6% (cells 413,885 um2, banks 192,533 um2, core 1,751,371 um2) on run 61's routed
top by the project's floorplan check, against 24.2% in release 1.0.

Clock tree
==========

The ``clk`` root enters at the centre of the top's south edge. A balanced trunk on TopMetal1 and Metal5
reaches the four partition ``clk`` pins in their east channels, at x = 2,500p + 1,682.32 um. The top's own
registers are balanced to the partition pins plus the partitions' insertion delay as the routed
partition's Liberty views give it, with the mean of the slow-corner and fast-corner gaps brought to zero,
because the trunk's delay scales with the corner more than the register tree's (runs/second_pass.rst).
Once the tool's tree is legalized, every net of a clock buffer in the tree (the tool's tree buffers, its
delay buffers and the wire buffers of its net repair) whose sinks lie more than 250 um from their driver
gets a buffer at the sinks, and repeaters at most 500 um apart on the way, since a 1,256 um leaf wire
extracted 0.33 pF against the 0.30 pF limit. The repeaters come after the tool's balance and made the
registers behind them later, so the register tree then gets ``sg13g2_buf_2`` delay stages at the highest
node of each subtree that ends early, until every subtree ends within a stage of the latest register
(``flow/top/register_balance.tcl``, runs/fourth_pass.rst). Registers that share a leaf net with later
ones cannot be delayed at any node above them. With the banks at the ends of the band they stayed up to
0.76 ns early (run 61), so two more rounds give each group of registers on one leaf net that needs the
same number of stages a chain of them in front of its clock pins, at the group's centre; the spread at
the tree stage fell from 1.064 to 0.250 ns (slow) on the same placement (runs/fifth_pass.rst). After
routing, the ECO stage balances the trunk again on the extracted wires: each
branch gets ``sg13g2_buf_2`` stages in front of its pin buffer until it is within half a stage of the
latest, and the registers are balanced against the partitions once more. The top's ECO runs in two rounds, the
second on the extraction of the first, and repairs hold before setup, so that the setup repair sees the
hold buffers (``flow/eco.tcl``, runs/fifth_pass.rst); the partition's ECO is one round, setup first.
The tool builds the clock gates a tree of their own, which parts from the register tree at the root,
so a path from a register of one tree to a register behind a gate pays the 5% derates on both trees'
5 ns of insertion delay, about 0.5 ns (run 68's worst path, into the hit counter of partition 2). Before
its hold repair, each top ECO round therefore delays every gated group whose worst setup from outside
the group is under 0.3 ns by ``sg13g2_buf_2`` stages in front of its gate's clock pin, one at a time, for
as long as the lesser of the group's slack in and out of it grows (``flow/top/useful_skew.tcl``,
runs/sixth_pass.rst). The paths from the top's inputs to its ``clk`` registers are buffered to 0.18 ns
of hold, since flat timing measures their budgets from the mean arrival of every register, the
partitions' among them, which the fast corner puts 0.100 ns before the top's own. The partition streams cross up to half the strip, so their setup and hold are judged in a flat
run of both levels, and hold is fixed with buffers only.

SRAM clock pins are connected by script after clock tree synthesis to a level of the register tree that
reaches them about 0.8 ns (estimate, slow corner) earlier than the registers that drive their inputs. This
covers the SRAM input hold and adds the same time to the read path (see `SRAM timing`_). They are not left
on the tool's separate macro tree.

SRAM timing
===========

The figures below were read from the kit's slow_1p08V_125C and fast_1p32V_m55C Liberty views of both
macros. The setup and hold figures are taken at equal clock and data slews between 8 and 192 ps. They
rest on the kit's timing models of the macros and are estimates until sign-off.

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - RM_IHPSG13_1P_256x64 (ns)
     - RM_IHPSG13_2P_256x32 (ns)
   * - clock to read data
     - slow
     - 5.04 to 5.46
     - 5.15 to 5.57
   * - clock to read data
     - fast
     - 1.85 to 2.01
     - 1.87 to 2.03
   * - address hold
     - slow
     - 0.70 to 0.85
     - 0.70 to 0.85
   * - data hold
     - slow
     - 0.81 to 1.05
     - 0.85 to 1.03
   * - address hold
     - fast
     - 0.28 to 0.34
     - 0.28 to 0.34
   * - data hold
     - fast
     - 0.30 to 0.41
     - 0.30 to 0.40
   * - enable setup
     - slow
     - 0.32 to 0.46
     - 0.32 to 0.46

Every SRAM output goes straight into a register at its pins, with no logic in front of it. At the slow
corner the read leaves 7.5 - 0.2 - 5.57 = 1.73 ns for wire, the capture setup (about 0.2 ns) and OCV, and
the early SRAM clock adds its 0.8 ns to that. A scan flop's clock to output is about 0.32 ns at the slow
corner and 0.15 ns at the fast corner (0.1 ns clock slew, light load). Without the early clock each SRAM
input would need 0.78 ns of added delay at the slow corner (1.05 + 0.05 - 0.32), about 950 buffers a
partition. With it the remaining hold need is near zero at both corners, because the early clock shrinks
to about 0.37 ns at the fast corner where the hold times are 0.41 ns at most. The register to SRAM input
paths lose the same 0.8 ns, which still leaves over 5 ns of logic before the enable setup.

Power grid and IR drop
======================

Static IR drop is at most 3% per rail across the hierarchy, shared as 1.5% in the partition and 1.5% in
the top, since the drops of the levels add. At the 1.20 V nominal supply that is 18 mV per level. The
partition's drop is measured from its TopMetal1 supply pins, and the top's from its real feed points on
the pad ring side of the south edge on TopMetal2 to every cell and partition pin, not from every strap.
