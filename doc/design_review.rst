=============
Design review
=============

The plan was reviewed against the requirements, before design work began, by reviewers who had no part
in it and who received only the requirements and the plan. Each finding was worked through a concrete
case, and the plan was fixed as the table states. A run marked planned does not exist yet, and the row
stays open until it has passed. DR-19 to DR-21 came from a later review of the plan and were each worked
through a directed test on the design as built before anything was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - id
     - failing case
     - severity
     - fix in the specification, or reason for none
     - covered by
   * - DR-1
     - The only hit of a window is in partition 3 and the others are empty. Sending each empty partition's
       header and end word one per cycle put the hit at the output after 20 to 22 cycles.
     - high
     - The final concentrator looks at all four receive buffers at once, consumes empty blocks without an
       output cycle and sends one header and one end word per window for the chip. The latency is
       recounted with the header (Latency).
     - ``+test=latency``, ``FIGURE latency_cycles`` 15
   * - DR-2
     - ``ser_ready_i`` low for 600 windows with uneven traffic. The first scan buffer to fill dropped
       windows that the other partitions kept, and every later frame joined blocks of different windows.
       With 256 or more windows pending, stamps repeat.
     - high
     - No partition drops a window. A registered ``hold_o`` below the cap of 255 pending windows defers
       every close chip-wide, and
       each deferral counts as an overflow of the holding partitions (Hold threshold).
     - ``+test=backpressure``
   * - DR-3
     - Windows of a few cycles, from the length register or from strobes, cost more fixed words than the
       output can carry, and the buffers fill with headers alone.
     - medium
     - ``MIN_WINDOW`` of 8 cycles derived from the fixed cost per window, and a strobe inside it merges
       into the close at the minimum (Windows and time stamps).
     - ``+test=short_windows``
   * - DR-4
     - A column masked and never read keeps its pixels set, and when unmasked much later it reports every
       old hit under the current stamp.
     - medium
     - A masked fired column is still read, so its pixels are reset, and its words are discarded and not
       counted (interface, Matrix protocol).
     - ``+test=masks``
   * - DR-5
     - A readout reset in mid-traffic discards queued windows whose pixels are still set, and they come
       out in the first window after the reset.
     - medium
     - The matrix is reset with the readout reset, stated in the integration notes, and the testbench's
       matrix model follows it.
     - ``+test=readout_reset``, with an access in the first cycle after the reset ends
   * - DR-6
     - A readout reset alone returned the shadow configuration to reset values while APB read-back still
       showed the written values. An APB reset during a load could apply a mix of old and reset bits,
       such as a window length of 1.
     - medium
     - The whole configuration is loaded again after either reset, configuration writes get PSLVERR until
       that load is done, and a load whose request falls before its acknowledge is discarded (Resets and
       configuration reload).
     - ``+test=config_reset`` and ``+test=apb_reset``
   * - DR-7
     - Nothing told the matrix that a window had closed, so hits of two windows in one column carried the
       same stamp, and a hit in the last nanoseconds of a window was missed by a map sampled at the close.
     - medium
     - ``ts_tag_o`` carries the stamp for new hits, and the map is queried two cycles and captured four
       cycles after the close (interface, Window close and map query).
     - ``+test=window_edges``
   * - DR-8
     - The top's north ports met only partition pins, and the partitions filled the north edge with
       Metal1 to Metal5 blocked, so no port buffer could be placed.
     - high
     - A strip of three standard-cell rows along the top's north edge holds one buffer for each of the
       1,488 north ports (Top floorplan).
     - ``signoff run signoff/eoc_top.toml`` on the routed top (runs 24 and 28, and runs 40, 45 and 46 from
       ``make signoff``): the port buffer rule passes
   * - DR-9
     - The partition ``clk`` pin at the centre of the south edge fell on the centre SRAM bank, so the clock
       ran 300 um along the edge before turning north.
     - medium
     - ``clk`` sits alone in the channel between the two first-level barrel banks, at the same x in every
       partition (Partition floorplan).
     - ``scripts/check_floorplan.tcl`` item ``clock_pin``, run by CI on the placed databases; passes
       on the placed partition and, as a step of ``make signoff``, on the routed partition and the routed
       top, whose ``clk`` lies at the centre of its south edge (runs 45 and 46)
   * - DR-10
     - SRAM read access was understated, and the SRAM input hold at the slow corner needed about 950 hold
       buffers a partition that the cell counts left out.
     - low
     - Figures taken from the kit's slow and fast Liberty, SRAM clock pins taken early from a higher level
       of the tree, and rows along the SRAM pin edges kept for hold buffers (SRAM timing).
     - SRAM pin hold in the placement report. With ideal clocks the placed partition misses hold at the
       fast corner on 104 SRAM input pins of its three macros and nowhere else, worst -0.285 ns at the
       data inputs of the first-level barrel banks, fixed by the clock tree: with the SRAM clocks 0.68 to 0.70 ns early at the slow
       corner, hold is +0.022 ns with 474 hold buffers (``make partition-cts``, runs/partition_cts_first.rst);
       at the top the output buffer banks' clocks are tapped 0.25 to 0.80 ns early (slow) and hold passes at
       sign-off on the routed top (runs 24, 28, 45 and 46)
   * - DR-11
     - Column bus lines at (i + 0.5) x 9.77 um put lines 254 and 255 outside the partition and off the
       Metal4 grid.
     - low
     - Lines 20 Metal4 tracks apart and centred on the die, so all 256 fall inside the partition on the
       Metal4 grid (Partition floorplan).
     - ``scripts/check_floorplan.tcl`` item ``column_bus``, run by CI on the placed databases; passes on
       the placed partition
   * - DR-12
     - The top strip is 10,000 um wide and at least the output buffer macros' height tall, so its cells and
       macros fill well under the 54% target in any rectangular floorplan.
     - recorded
     - None possible within the floorplan rules. The target stays, and the measured figure is listed in
       ``signoff/pending`` while it is missed (Top floorplan).
     - ``scripts/check_floorplan.tcl`` item ``utilization`` on the placed top (``make top-floorplan-check``,
       outside CI) and on the routed top (run 24, 24.3%; run 45, 24.2%), listed in ``signoff/pending`` with the
       outline goal. Open. The bound of this floorplan, with no row above the banks, is 35.4% (Top strip
       utilization)
   * - DR-13
     - The column queue sustains one column per cycle only when its entries match the select-to-credit
       loop, and one more register in the loop gives 819 pixels per cycle.
     - low
     - The 4-entry queue is derived against the 4-cycle loop (Column queue depth).
     - ``+test=workload``, ``FIGURE pixels_per_cycle`` 1008.5

Review of the changed architecture
==================================

The RTL and the flow changed parts of the architecture after the first review: the sweeper has no
``first`` flag and hands a captured map straight to the sweep, the concentrator gives every popped entry
a slot, the output stage has a skid buffer, and the reload and snapshot handshakes were rebuilt. The
changed specification was reviewed again against the requirements by a reviewer who had no part in the
design and who received only the requirements, the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - id
     - failing case
     - severity
     - fix in the specification, or reason for none
     - covered by
   * - DR-14
     - A window's last select lands one or two edges after the next window's map is captured while the
       scan buffer is empty. The map went through the SRAM and the next window's first select came at
       e+9, losing up to four select edges a window. With at most 50 selects a window and one map query
       per close, a backlog of short windows cannot reach 98% of one column per cycle.
     - high
     - The sweeper takes a captured map straight from its register whenever the scan buffer holds nothing
       older, and an idle sweeper selects at e+5 (Sweeper). The figure's definition states that the map
       query costs one select edge per close during a backlog.
     - ``+test=window_edges`` prints the select gap at each window boundary; ``+test=workload``,
       ``FIGURE pixels_per_cycle`` 1008.6
   * - DR-15
     - ``ser_ready_i`` low from reset while a frame arrives: if the output register loaded only on ready,
       the fourth word read from the buffer had no place in the three-entry skid buffer.
     - medium
     - None needed in the RTL, which already loads the output register while ``ser_valid_o`` is low and
       takes the transfer flag at every edge. The specification sentence was corrected (Output stage).
     - ``+test=backpressure`` and ``+test=random`` with ready low from reset and short ready patterns
   * - DR-16
     - ``readout_in_reset`` rose asynchronously with the readout reset and fed pclk clock-gate enables, so a
       reset just before a pclk edge could load some of the eight counter registers and not others, or
       half-write a mask register.
     - medium
     - Every APB decision uses a copy of the reset state synchronized into pclk. The snapshot acknowledge
       rises one clk edge after the copy, and a copy that a readout reset cut into is never loaded,
       because the APB side sees the reset no later than the acknowledge and withdraws the snapshot
       (Resets and configuration reload). The configuration crossing's reload request uses a
       synchronized copy as well.
     - ``+test=config_reset``, ``+test=readout_reset`` (resets swept in 1 ns steps around loads and
       snapshots), ``tb/snapshot_status.sh``
   * - DR-17
     - An APB reset within the setup window of the clk edge that copies the configuration could leave a
       mix of old and reset bits in the shadow registers.
     - medium
     - First fixed with a staging register committed one clk edge later unless the APB reset cancelled it.
       That cancel reached a clock gate enable asynchronously, so DR-20 replaced the scheme with transfer
       registers that no reset changes (Configuration reload).
     - ``+test=config_reset``, ``tb/reset_injection.sh``
   * - DR-18
     - The interface specification referred to a timing constraints section that it did not contain, so
       the partition budgets could not be checked from it.
     - low
     - The budgets are derived in the Timing constraints document, which the interface now names.
     - ``signoff run --early`` on both levels in CI
   * - DR-19
     - Every flop is a scan flop, the select registers too. A random shift pattern raises about 25 of a
       partition's 50 ``col_select_o`` bits in every shift cycle, and columns with different pixel data
       then drive the shared bus lines against each other for the whole scan test. Neither the scan
       simulation nor timing nor DRC contains the matrix.
     - high
     - Every select is forced low while ``test_mode_i`` is high, by a gate between the select register and
       the port buffer (Scan and clock gating). In functional operation ``test_mode_i`` is 0, and the
       partition's constraints hold it by case analysis.
     - ``+test=registers`` (test-mode section: selects low in every cycle with columns firing; the RTL
       before the fix had selects high in 1,175 of 2,400 cycles, up to 123 at once);
       ``scripts/scan_shift.py`` checks every select in every shift cycle of every chain (the netlist
       before the fix had selects high in 1,031 cycles)
   * - DR-20
     - An APB reset falls just before the clk edge that loads the shadow configuration, and the source
       bits change at different times, so a length nobody wrote could be loaded. In the design as built
       the capture was cancelled by the asynchronous clear of the commit flag, but that clear reached the
       shadow bank's clock-gate enable at any time, and a gate cut short at the edge could load part of
       the bank. The same hazard was raised for counter snapshots when ``rst_n`` falls during a copy.
     - medium
     - The configuration crosses from APB-side transfer registers without reset, loaded only in the cycle
       a load starts and held until the handshake has ended, so the readout side copies stable data and
       is reset by the readout reset alone (Configuration reload). On the snapshot side the holding
       registers and the handshake's readout side ignore the readout reset, and a copy that a readout
       reset cuts into is never loaded into the readable registers (DR-27).
     - ``tb/reset_injection.sh`` forces unknown and mixed values onto the crossing inputs after 200 APB
       resets and 120 readout resets, and checks at every pclk edge that the transfer registers load
       only while no request or acknowledge is up (seen to fail with registers that also load while a
       request is up). The forcing passes on the RTL before and after the fix, because zero-delay
       simulation cannot show a cut gate edge, so the fix rests on the design argument.
   * - DR-21
     - A backlog of windows with one hit in each partition: a final concentrator that spent a cycle on each
       block's end word would send 8 words in 9 cycles, and the workload figure, which counts only cycles
       with data in the output buffer, would still read about 1.0.
     - medium
     - The count of 9 cycles does not hold for this design, because block end words are consumed in the
       cycle the next block's hit is sent (DR-1), so such a window costs one cycle a word. The weakness of
       the figure is real. A directed run keeps new windows arriving during the measurement and counts
       every ready cycle while words of closed windows are owed (Testbench runs).
     - ``+test=merge_stall`` (output-rate section: ``FIGURE backlog_words_per_cycle`` 1.0000; a final
       concentrator copy one cycle late per block end gave 0.7471, one cycle late per window 0.9260,
       and the workload figure read 1.0000 for both)

Review of the top band
======================

After release 1.0 the output buffer banks moved from the centre of the south edge to its two ends, the
south pins to the centre, and the rows above the banks from 20 to 3 (Top band in the specification). The
floorplan, the bus timing and the grid were recomputed from the requirements, the changed specification
and the flow scripts alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - id
     - failing case
     - severity
     - fix in the specification, or reason for none
     - covered by
   * - DR-22
     - The TopMetal2 pattern is set from the pair over the north strip. With 3 rows above the banks the
       die is 64.26 um lower, the southernmost straps move from 41.37 and 45.57 um to 52.71 and 56.91 um,
       and the 40 feed points of the sign-off configuration lie on no strap, so the IR drop check cannot
       run.
     - high
     - The feed points moved to the new straps in the sign-off configuration, the interface
       specification and the integration notes. The floorplan check reads the configuration and requires
       every feed point on a TopMetal2 strap of its net.
     - ``scripts/check_floorplan.tcl`` item ``power_sources`` (fails with 40 points off a strap on release
       1.0's database, passes on run 60); sign-off ``ir`` in run 61
   * - DR-23
     - The build did not match the reviewed change: ``TOP_ROWS_ABOVE_BANKS`` defaulted to 20, the
       specification held placeholders and a link to a missing section, and no run record existed.
     - medium
     - The default is 3, and the specification, the record (runs/fifth_pass.rst) and the figures come
       from the runs that built it.
     - run 61, ``make signoff`` from an empty build folder (floorplan log: die 10,000 x 816.48 um)
   * - DR-24
     - Three rows above the banks leave two rows of cells, because the band's last row is removed. Each
       bank needs 32 read data registers (about 540 um of row), 46 tie cells (88 um), the last
       repeaters of its buses and the hold buffers at its inputs, 69% to 100% of the 1,406 um of row
       above it.
     - medium
     - The specification states the two rows. The count is measured on the routed top rather than
       derived, and one row fewer failed in runs 54, 57 and 58.
     - run 61, routed (``make signoff`` at ``4693c95``): the two rows above the west bank are 82.8% and
       61.0% filled with cells, those above the east bank 82.8% and 61.8% (the read data registers and
       tie cells, then buffers); run 68 on the current commit's flow: 85.4% and 59.2%, 83.4% and 64.8%
   * - DR-25
     - The SRAM clock tap takes the nearest ungated net of the register tree. With the read data
       registers behind their clock gate at the formatter, no ungated net reached the banks, so a tap wire
       of about 1.5 mm would be estimated near the 0.30 pF and 0.5952 ns pin limits, and an early tap
       hurts hold where the bus is long.
     - medium
     - The clock gate of the read data registers stands at the middle of its bank
       (``flow/top/bank_registers.tcl``), so the ungated tree reaches the bank. The taps of run 60 are
       390, 42, 423 and 36 um from their drivers (881 to 997 um in run 55, where the odd bank's
       ``A_CLK`` had 0.78 ns of slew against 0.60). Hold at the bank inputs is repaired by the flow.
     - sign-off ``electrical`` in run 61 (passed); its ``slack`` failed, worst on a path between two
       receive buffers (runs/fifth_pass.rst); ``make bank-timing`` on run 68: +0.249 ns into the west
       bank and +0.556 ns into the east bank at setup, hold +0.975 ns or more; on run 72 (release 1.1's
       databases): +0.055 ns and +0.647 ns at setup, hold +0.990 ns or more; sign-off ``slack`` and
       ``electrical`` passed in release 1.1's release run (runs/sixth_pass.rst)
   * - DR-26
     - The floorplan check's ``output_buffer`` item took the midpoint of the two banks, which the old
       placement at the centre also passed.
     - low
     - The item requires the west bank flush with the core's west edge and the east bank within a site
       of its east edge.
     - fails on release 1.0's placement, passes on run 60

Findings on the design as built
===============================

DR-27 to DR-29 were found in release 1.1. DR-27 and DR-28 are covered by a bench that fails on RTL
revision 1 (the RTL of release 1.1, as at commit af48727) and passes on revision 2, and DR-29 by the
flat timing of release 1.2 and a bad-input case.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 33 22

   * - id
     - failing case
     - severity
     - fix in the specification, or reason for none
     - covered by
   * - DR-27
     - ``rst_n`` low for 11.5 ns just after a pclk edge P, and a ``SNAPSHOT`` write completing at P+2,
       which the slave accepts because its copy of the reset state has not risen yet. The APB side dropped
       the request at P+3 on its own copy, while the readout side, already out of reset, copied and
       acknowledged it. ``snapshot_busy`` fell one edge after the write and rose again without one, and a
       second ``SNAPSHOT`` accepted at P+5 took that acknowledge as its own and loaded the readable
       registers from the old copy or from one still changing.
     - high
     - Only the acknowledge ends a snapshot request, and a readout reset seen while it is up withdraws the
       snapshot without loading the readable registers. The handshake's readout side follows the APB
       reset alone, so it completes every request (Resets and configuration reload). The configuration
       request already ended only at its acknowledge and needed no change.
     - ``tb/snapshot_status.sh`` ``+test=handshake``: writes at every edge after resets of 8 to 20 ns,
       checking each rise and fall of ``snapshot_busy`` and the clk edge of every copy loaded (fails on
       revision 1 with busy falling one edge after the write and rising with no write)
   * - DR-28
     - ``STATUS`` reads back to back with ``rst_n`` falling inside an access phase. ``prdata`` changed from
       0x0 to 0x4 at the moment ``rst_n`` fell, because bit 2 was decoded from the status flop that the
       readout reset sets asynchronously, against the APB rule that transfers are timed by the rising
       edge of PCLK (AMBA 3 APB Protocol Specification v1.0, PCLK).
     - medium
     - Bit 2 is the OR of a register that samples the status at every pclk edge and the synchronized
       copy, so ``prdata`` changes only at pclk edges (Resets and configuration reload, and the
       interface's APB protocol).
     - ``tb/snapshot_status.sh`` ``+test=status``: 400 resets across the pclk period, ``prdata`` and
       ``pslverr`` compared between edges (fails on revision 1 with changes 0.6 to 24.3 ns after an edge)
   * - DR-29
     - Flat timing of the top with the partitions' netlists timed setup only at the slow corner and hold
       only at the fast one, and the views' distance was measured for hold at the fast corner only. At
       the partition boundary the slow corner is hold-critical, because the unshared clock path to a
       partition register is more than twice as long there.
     - medium
     - Every flat session times setup and hold, in both modes and both corners, and the view distance
       compares both checks, hold at the slow corner included.
     - ``make flat-timing`` on run 77 (every session both checks, func slow hold +0.141 ns) and ``make
       abstract-distance`` (hold at the slow corner up to 0.495 ns better against the views);
       ``tests/cases/flat_tight_uncertainty.sdc`` fails func slow on hold and func fast on setup
       (runs/seventh_pass.rst)
