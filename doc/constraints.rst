Timing constraints
==================

The periphery is timed on two asynchronous clocks, the readout clock ``clk`` and the APB clock ``pclk``. The
partition has ``clk`` only. Each level has one SDC file for each mode, arranged by clock and then by interface.

.. list-table::
   :header-rows: 1

   * - level
     - functional mode
     - scan shift mode
   * - ``eoc_partition``
     - ``constraints/eoc_partition_func.sdc``
     - ``constraints/eoc_partition_scan_shift.sdc``
   * - ``eoc_top``
     - ``constraints/eoc_top_func.sdc``
     - ``constraints/eoc_top_scan_shift.sdc``

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - ``clk``
     - 7.5 ns
     - 50 ns
     - 0.2 ns
     - 0.05 ns
   * - ``pclk``
     - ``pclk`` (top only)
     - 25 ns
     - 50 ns
     - 0.2 ns
     - 0.05 ns

Both clock ports are driven by ``sg13g2_buf_8`` and every other input by ``sg13g2_buf_4``. Top outputs on the north
edge (``col_select_o``, ``ts_query_o``, ``ts_tag_o``) carry 25 fF for the matrix lines, and south outputs carry 10 fF.
Partition outputs carry 20 fF.

Every file sets a derate of 5% on cell and net delays, early (0.95) and late (1.05), and the kit's design limits
from its Liberty: a fanout of 8, a transition of 2.5074 ns and a capacitance of 0.3 pF. No multicycle path is used.

Port delays count from the mean clock arrival at the registers. Each file sources ``/opt/signoff/sdc.tcl`` after
the clocks, case analysis, drivers and loads, and gives every delay against ``at_mean_arrival`` of its clock. Before
the clock tree is built this is the ideal clock edge. Once the tree is built it names the register whose arrival is
nearest the mean, so the flow must read the SDC again after clock tree synthesis. Every port delay is given with
``-min`` and ``-max``. Every ``-min`` is 0 ns except at the partition's inputs from the top (matrix, window,
mask and credit), whose earliest arrival is -0.1 ns (see Partition port budgets). Only the top's raw resets have no
port delay (see Exceptions).

Modes and test controls
-----------------------

In functional operation ``scan_en_i`` and ``test_mode_i`` are low. In shift mode both are held at 1 by case
analysis, and both clocks run at 50 ns. In the partition ``test_mode_i`` only holds the column selects low, so
both partition files hold it by case analysis (0 in functional mode, 1 in shift mode) in the flow as well. Left
free, it would time a path from its 3.4 ns input budget through to the 3.6 ns select output budget, which no
functional operation has. The tester also holds ``rst_n`` and ``presetn`` inactive while the chains
shift, so both are held at 1 in that mode (``rst_n`` alone at the partition). The resets are timed in functional
mode only.

The flow reads the functional file for synthesis, placement and repair with both test controls free, so that the
shift paths through the scan multiplexers also get hold repair. Sign-off sets ``SIGNOFF_MODE`` in every session, and
the functional files apply the case analysis (the controls at 0) only when that variable exists. An own STA
session that should match sign-off sets it too (``SIGNOFF_MODE=func sta ...``).

The scan ports are declared in the RTL. In functional mode they are static, but ``scan_in_i`` and ``scan_en_i``
reach the scan flops and clock gates and ``test_mode_i`` reaches the top's reset bypass, so they keep an input or output
delay against their chain's clock like every other port, which also keeps their hold check. At the top, chain 18
holds the ``pclk`` flops and is timed against ``pclk``, and ``scan_en_i`` and ``test_mode_i`` are timed against both
clocks.

Top port budgets
----------------

The functional figures of the matrix, serializer, strobe and APB interfaces are the specification's limits. The scan
figures are chosen here: in functional mode a tester holds the scan ports still, so they are given 0.5 ns, which
leaves the band's wire to the partitions inside the partition budgets below.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input (ns)
     - output (ns)
   * - matrix bus and fast-OR
     - ``col_data_i``, ``col_fast_or_i``
     - ``clk``
     - 4.1
     -
   * - matrix select and stamps
     - ``col_select_o``, ``ts_query_o``, ``ts_tag_o``
     - ``clk``
     -
     - 3.4
   * - serializer stream
     - ``ser_data_o``, ``ser_valid_o``, ``ser_ready_i``
     - ``clk``
     - 3.0
     - 3.0
   * - window strobe
     - ``window_strobe_i`` (synchronous to ``clk``)
     - ``clk``
     - 2.7
     -
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 11.0
     - 11.0
   * - scan, chains 0 to 17
     - ``scan_in_i[17:0]``, ``scan_out_o[17:0]``
     - ``clk``
     - 0.5
     - 0.5
   * - scan, chain 18
     - ``scan_in_i[18]``, ``scan_out_o[18]``
     - ``pclk``
     - 0.5
     - 0.5
   * - test controls
     - ``scan_en_i``, ``test_mode_i``
     - ``clk`` and ``pclk``
     - 0.5
     -

In shift mode every data port of the top, scan or functional, is given 40% of the 50 ns period (20 ns) against its
own clock. The functional ports carry no data while the chains shift, and the figure only keeps them timed and
hold-checked.

Partition port budgets
----------------------

The partition budgets are derived from the top's. The partition's clock tree is balanced with the top's registers
at the top level, so the mean clock arrival at the partition's registers and at the top's registers are the same
edge, and a figure at the partition pin is the top figure plus what the top adds between its port or register and
that pin.

The top contributes three kinds of delay. Every north port passes one buffer in the top's north strip, placed directly
above the partition pin that it serves. South-edge signals run through the top band between the partition's south
pins and a top register with no logic between (``partition_close_q``, ``partition_ts_q``, the mask shadow registers,
``hold_q``, ``hit_words_q`` and the stream repeater in each ``stream_receiver``). Scan and reset signals cross the same
band without a register. The figures below were estimated at the slow corner (1.08 V, 125 C) with the 5% late derate.

.. list-table::
   :header-rows: 1

   * - element
     - delay
     - basis
   * - top register clock to output
     - 0.35 ns
     - ``sg13g2_sdfrbpq_1`` into 10 fF, 0.15 ns clock slew (0.33 ns)
   * - top register setup
     - 0.35 ns
     - ``sg13g2_sdfrbpq_1`` D pin; the stream repeater's clock gate enable needs 0.20 ns
   * - north strip buffer
     - 0.16 ns
     - ``sg13g2_buf_4`` into the 25 fF port load, with the partition's output driving it
   * - port driver into a strip buffer
     - 0.01 ns
     - ``sg13g2_buf_4`` into one buffer input
   * - band wire
     - 0.5 ns/mm
     - ``sg13g2_buf_8`` repeaters every 0.75 to 1 mm on the platform's average signal RC (2.07 ohm/um, 0.173 fF/um),
       with the wire as an Elmore delay, give 0.47 to 0.49 ns/mm. Metal5 alone gives about half of that.
   * - longest band run
     - 4.2 mm
     - from partition 0's west SRAM channel (about x = 830 um) or partition 3's east channel to the band's centre at
       x = 5,000 um, so 2.1 ns
   * - detours and vertical runs
     - 0.25 ns
     - margin around SRAM halos and from the partitions' south edge down into the band

For a south-edge signal the 7.5 ns period is then shared as follows, and the same split gives every south figure.

.. list-table::
   :header-rows: 1

   * - share
     - input path
     - output path
   * - setup uncertainty
     - 0.2 ns
     - 0.2 ns
   * - top register
     - 0.35 ns (clock to output)
     - 0.35 ns (setup)
   * - band wire and margin
     - 2.35 ns
     - 2.35 ns
   * - left to the partition (pin to register, or register to pin)
     - 4.6 ns
     - 4.6 ns
   * - port delay at the partition pin (top register, band and margin)
     - 2.7 ns
     - 2.7 ns

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - input (ns)
     - output (ns)
     - derivation
   * - matrix bus and fast-OR
     - ``col_data_i``, ``col_fast_or_i``
     - 4.6
     -
     - 4.1 at the top port, plus 0.11 for the strip buffer and its wire (slow corner, run 40), 0.31 for the on-chip
       variation of the top's clock path to the partition's ``clk`` pin (10% of its 3.1 ns at the slow corner, counted
       late at the port reference and early at the partition's registers in flat timing) and 0.08 for the spread of
       the four ``clk`` pins. The strip buffer (``sg13g2_buf_4``) is the partition's driving cell. Until run 41 the
       budget was 4.2 ns (4.1 plus 0.1 for the strip), and flat timing read these paths 0.37 ns worse than the
       partition alone, -0.184 ns at 82 endpoints (run 40).
   * - matrix select and stamps
     - ``col_select_o``, ``ts_query_o``, ``ts_tag_o``
     -
     - 3.6
     - 3.4 at the top port, plus 0.16 for the strip buffer into 25 fF and 0.04 for the wire. The partition's 20 fF
       load stands for the wire and the strip buffer input.
   * - window, mask and credit
     - ``window_close_i``, ``window_ts_i``, ``column_mask_i``, ``stream_credit_i``
     - 2.7
     -
     - top register 0.35, band 2.1, margin 0.25
   * - stream, hit count and hold
     - ``stream_data_o``, ``stream_valid_o``, ``hit_words_o``, ``hold_o``
     -
     - 2.7
     - band 2.1, margin 0.25, top register setup 0.35
   * - readout reset
     - ``rst_n``
     - 3.4
     -
     - clock to output of the top's readout reset synchronizer 0.35, its test-mode bypass multiplexer 0.2, the top's
       reset tree 0.5, band 2.1, margin 0.25
   * - scan inputs and test controls
     - ``scan_in_i``, ``scan_en_i``, ``test_mode_i``
     - 3.4
     -
     - 0.5 at the top port, 0.5 for the port driver and the start of the top's scan enable tree, band 2.1, margin
       0.25, rounded up
   * - scan outputs
     - ``scan_out_o``
     -
     - 3.1
     - 0.5 at the top port, 0.16 for the top's port buffer, band 2.1, margin 0.25, rounded up

The partition's ``rst_n`` is the synchronized readout reset, which the top releases from a ``clk`` register, so it is
timed as a synchronous input and its recovery and removal checks stand. The raw resets are asynchronous only at the
top.

The inputs that the top drives (``col_data_i``, ``col_fast_or_i``, ``window_close_i``, ``window_ts_i``,
``column_mask_i`` and ``stream_credit_i``) take -0.1 ns as their earliest arrival in both modes. The top's trunk
reaches the four partition ``clk`` pins at slightly different times, while its strip buffers and band registers
drive all four partitions against one mean arrival, so data can reach a partition register earlier than the top's
own timing shows. In run 24 the routed trunk reached one partition 0.13 ns before the others (slow corner), and
flat timing failed hold by 0.023 ns at 638 column inputs of another, which sign-off against the partition's views
passed. With the budget the partition's own hold repair delays these inputs, and the top keeps its trunk within
0.05 ns (fast corner) by the balance in its ECO stage.

In shift mode every partition data port is given 25 ns, half the shift period, and ``rst_n`` is held inactive as at
the top. The 25 ns figure is more than any top shift figure (20 ns) plus the most that the top adds on the way
(3.4 ns), so the partition's shift budget covers the top's.

Exceptions
----------

Each exception is written with its reason right above it.

.. list-table::
   :header-rows: 1

   * - exception
     - files
     - reason
   * - ``set_case_analysis 0`` on ``scan_en_i`` (and ``test_mode_i`` at the top), only with ``SIGNOFF_MODE`` set
     - functional, both levels
     - functional operation, with the controls left free in the flow
   * - ``set_case_analysis 0`` on ``test_mode_i``, always
     - partition, functional
     - ``test_mode_i`` only forces the column selects low and is 0 in functional operation
   * - ``set_case_analysis 1`` on ``scan_en_i`` and ``test_mode_i``
     - shift, both levels
     - the chains shift with the reset synchronizers bypassed
   * - ``set_case_analysis 1`` on ``rst_n`` (and ``presetn`` at the top)
     - shift, both levels
     - the tester holds the resets inactive while the chains shift
   * - ``set_max_delay -ignore_clock_latency 7.5 -from`` ``rst_n`` and ``presetn``, with ``set_false_path -hold`` from
       the same ports
     - top, functional
     - both resets assert asynchronously and are released through two-stage synchronizers, so only a bound of one
       readout period (the shorter destination period) is kept, and removal is not checked. The same bound covers the
       bypass paths that the flow also times with ``test_mode_i`` free.
   * - ``set_max_delay -ignore_clock_latency`` from ``clk`` to ``pclk`` (25 ns) and from ``pclk`` to ``clk`` (7.5 ns),
       with ``set_false_path -hold`` both ways
     - top, both modes
     - the clocks are asynchronous. Every crossing passes a two-stage synchronizer or a register loaded under a
       synchronized handshake (configuration load and counter snapshot), so each path is bounded by one period of its
       capture clock, and hold between the domains does not apply

The crossings are written between the two clocks rather than as clock groups, so that every crossing keeps a bound.
In shift mode the clocks stay asynchronous, no chain crosses between them, and the functional bounds are kept, which
lie within the 50 ns shift period.
