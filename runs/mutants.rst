Mutants: survivors and the workload run's directed sections
===========================================================

The mutants check of ``eoc_partition`` draws its mutants from the partition's RTL and runs them in the
``+test=workload`` run of the top's testbench, where the mutated module stands in all four partition
copies of ``eoc_top``. The check of ``eoc_top`` draws from the whole RTL, one instance at a time, and
runs all twelve runs. The testbench sees only the top's ports and registers, never a partition port.
Every draw below was run with ``signoff run signoff/NAME.toml --only mutants -j 2``, and with
``--seed 2`` for the second draw. The RTL is the frozen RTL. "Before" is the testbench as committed at
``ebafdef``, and "after" is the testbench with the sections described below.

Results
-------

=============  =======  ===============  =====================  ===============  ==================
level          draw     before: caught   before: survivors      after: caught    after: survivors
=============  =======  ===============  =====================  ===============  ==================
eoc_partition  default  26/30, 20/20     3, 15, 21, 28          29/30, 20/20     15
eoc_partition  seed 2   29/30, 17/20     21, 93, 96, 107        30/30, 19/20     93
eoc_top        default  30/30, 20/20     none                   30/30, 20/20     none
eoc_top        seed 2   27/30, 18/20     13, 16, 20, 103, 108   27/30, 19/20     13, 16, 20, 108
=============  =======  ===============  =====================  ===============  ==================

Caught counts are given over all modules, then in control logic. The check's item lines, before and
after::

   eoc_partition default  before  all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
                                  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
                          after   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
                                  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   eoc_partition seed 2   before  all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
                                  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
                          after   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
                                  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   eoc_top default        before  all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
                                  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
                          after   all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
                                  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   eoc_top seed 2         before  all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                                  control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
                          after   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
                                  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The survivors that the sections now catch, as the check named them before::

   partition, default:  survivor 3 (all): rtl/sweeper.sv:391: u_sweeper.col_select_o is never reset
                        survivor 21 (all): rtl/column_queue.sv:194: bit 10 of 'free_taken | ((free_returned >> c) & {BARREL_DEPTH{words_exact[c]}})' stuck at 0, in the logic of u_column_queue.g_barrel_space[1].free_taken (Yosys's $or, pin Y, bit 10 of 12)
                        survivor 28 (all): rtl/concentrator.sv:50: u_concentrator.head_valid_i[7] stuck at 0 in 'head_valid_i[2 * k + 1] & head_open[k]', in the logic of u_concentrator.second_open
   partition, seed 2:   survivor 21 (all): rtl/barrel.sv:45: g_quarter[3].u_barrel.slot_entry_i[125] inverted in 'slot_entry_i[ENTRY_WIDTH * j +: ENTRY_WIDTH] & {ENTRY_WIDTH{tail_q[wrap(i - j)]}}', in the logic of g_quarter[3].u_barrel.write_entry (Yosys's $and, pin A, bit 15 of 22)
                        survivor 96 (control): rtl/column_queue.sv:190: 'freed == 2'd2' inverted as the condition of 'free_returned = {free_q[BARREL_DEPTH-3:0], 2'b11};', in the logic of u_column_queue.g_barrel_space[0].free_returned
                        survivor 107 (control): rtl/concentrator.sv:373: '(in_flight == 3'd2) & send_now' stuck at 0 in '(in_flight <= 3'd1) | ((in_flight == 3'd2) & send_now)', in the logic of u_concentrator.read_now
   top, seed 2:         survivor 103 (control): rtl/barrel.sv:44: 'tail_q[wrap(i - j)] & slot_valid_i[j]' stuck at 0, in the logic of u_partition1.g_quarter[2].u_barrel.write_enable

The draws before the change took 361 s and 319 s for the partition and 697 s and 1,012 s for the top,
and after it 310 s, 267 s, 607 s and 969 s. The machine was shared, so these times say nothing about
the change.

Directed sections
-----------------

The workload run keeps its stimulus and its figures, and after them it runs the sections below with
every mask cleared. The existing monitors judge them, with the output stream and the register accesses
checked against the reference model and, in the two sweep sections, the select timing that
``+test=window_edges`` checks. A new monitor requires ``col_select_o``, ``ts_query_o``, ``ts_tag_o`` and
``ser_valid_o`` to be 0 by 0.1 ns after ``rst_n`` falls, in every run (Interface specification, Resets at
the ports).

=========================  ==============================================================  =========================
section                    stimulus and check                                              survivors caught
=========================  ==============================================================  =========================
barrel fill                Two adjacent columns with 6 and 6, then 4 and 8 hit words in    partition default 21
                           one quarter, then six single hits in another. The queue has
                           room for both columns at once, so the window's selects must
                           come at consecutive edges.
double pops                24 adjacent columns of two hit words in one quarter, each       partition default 28,
                           quarter in turn, with the selects at consecutive edges.         partition seed 2 96
long blocks                8 windows of 16 cycles with three columns per sub-matrix of     partition seed 2 21 and
                           8 and 3 zones in every quarter (2,148 output words), built      107, top seed 2 103
                           with the serializer stopped and sent with it always ready at
                           0.98 words per cycle or more.
window boundary            6 columns of 8 words in one barrel, then 4 columns of 8 words   partition seed 2 96
                           in another barrel in the next window.
readout reset at a select  ``rst_n`` falls 1 ns after a falling ``clk`` edge at which a    partition default 3
                           select is high.
=========================  ==============================================================  =========================

The 8 and 3 zone columns advance each barrel's tail by 11 entries a pair, so every sparsifier slot is
written into every one of the 12 barrel entries. With ``read_now`` unable to read while two words are in
flight, a partition streams two words in three cycles, and the long blocks reached 0.7427 words per
cycle. The window boundary section alone, built with only it in the workload run, failed on survivor 96
of the second draw with words out of order within barrel 0. Every section passes on the unmutated RTL.

Survivors left
--------------

Partition, default draw, survivor 15
   ``u_concentrator.g_bank[0].read_data_q[28]`` stuck at 1. Bit 28 of a partition stream word is the low
   bit of the sub-matrix field, 0 at the partition port (Interface specification, Partition stream). The
   final concentrator replaces bits [29:28] of every hit word with the partition number and reads only the
   type bits of headers and end words (End-of-column readout periphery, Top), so the bit reaches no port
   and no register of ``eoc_top``. It does change ``stream_data_o`` of the partition, which is why the
   proof does not call it equivalent. The testbench may not reach inside the design, so only a bench with
   ``eoc_partition`` as its top can see it.

   That check is ``make partition-stream`` (``tb_partition/run.sh``). It builds the partition alone in
   Verilator with the kit's SRAM and cell models and drives it only through its ports. Its matrix follows
   the matrix protocol of the Interface specification, and its receive buffer returns one
   ``stream_credit_i`` pulse per word freed and stalls at random. Every stream word is checked against the
   word formats of the specification (type, the sub-matrix field and bit 27 at 0, the zero fields of
   headers and end words, the stamp of every word). The check also requires a header and an end word for
   every window in stamp order, empty windows included, never more than ``STREAM_CREDITS`` words
   outstanding, exactly ``STREAM_CREDITS`` words after a reset with no credit returned, and the hit words of
   every fired and unmasked column equal to the pixels that the testbench stored, in ascending column and
   zone within each quarter. The script also builds a copy of the RTL with bank 0's ``read_data_q[28]``
   held at 1 and passes only when the RTL passes and the copy fails. At commit 2e865ba the RTL gave
   ``PARTITION STREAM PASS`` over 16,498 cycles, 896 windows and 8,073 hit words (seeds 1 to 40 pass), and
   the mutant gave ``PARTITION STREAM FAIL`` at the first window header (``header 50000000: bits [29:27]
   not 0``, cycle 32). The script ended in ``PARTITION STREAM CHECK PASS`` after 19 s. A copy with the bit
   forced where the register is loaded also failed at cycle 32. The check does not see ``hold_o`` rise
   (the runs never reach the threshold), the cycle at which ``hit_words_o`` is loaded, or X values, since
   Verilator is two-state. It runs in CI and in ``make signoff``.

Partition, second draw, survivor 93
   The data gate of column queue entry 2, quarter 3, also opens for a masked capture. A masked capture and
   an empty-window marker carry no zone flag, so the sparsifier takes no pattern from that data, and every
   unmasked capture loads its own data into its entry. No port can differ. The mutant is equivalent, and
   its proof did not finish in the check's minute.

Top, second draw, survivor 16
   Bit 29 of the hit counter of sub-matrix 1 stuck at 0. It shows only after 2^29 hit words, at most two a
   cycle, which is 2^28 cycles (2 s at 133 MHz) against about 18,000 cycles in the workload run. No port
   or register can preset the counter. A force into the counter was considered and not used, because the
   testbench may not reach inside the design, and because the mutants check simulates the mutated top as a
   flattened netlist in which the counter's flops have no names, so the force would not elaborate. This is
   a long counter, which the bars allow for.

Top, second draw, survivor 20
   ``B_CLK`` of the read port of first-level barrel bank 1 in partition 1 inverted. The port then samples
   ``B_MEN``, ``B_REN`` and ``B_ADDR`` at the falling edge half a cycle before the rising edge that would
   sample them. They come from registers and do not change in between, the kit model holds ``B_DOUT``
   until the next read, and the next read of the same bank comes two edges later at the earliest because
   reads alternate between the banks. The word read was written at an earlier edge (Interface
   specification, Where requests meet), so it is in the bank half a cycle before the read as well. The
   read data register therefore loads the same word, and the mutant is equivalent in the zero-delay
   simulation of the check. The same holds for the read clock of an output buffer bank, which is built the
   same way. Only the timing checks can see the half cycle.

Top, second draw, survivor 13
   ``u_config_crossing.u_readout_reset_sync.data_o`` without its reset. Its reset is the synchronized APB
   reset, which stays low over at least two rising ``pclk`` edges (the APB domain leaves reset at the
   second edge after ``presetn`` rises). At those edges the first stage's reset value 1 is shifted into
   ``data_o``, so the flop holds its reset value when the domain leaves reset, and every register that
   reads it is held in reset until then. Only in test mode, where the synchronizer passes ``presetn``
   through, can a ``presetn`` pulse without a ``pclk`` edge leave the old value. The reload after the
   reset may then start up to two ``pclk`` edges earlier, and ``STATUS.load_busy`` falls earlier by as
   much. The specification gives no edge for that fall, so no check against it can catch the mutant.

Top, second draw, survivor 108
   ``u_config_crossing.u_request_sync.meta_q`` without its reset. During a readout reset the first stage
   follows the APB side's request, which is up only when the reset cut a configuration load. The shadow
   registers then take that load's values one ``clk`` edge earlier after the release (the fourth edge
   after ``rst_n`` rises instead of the fifth). Those are the values that the reload after the reset
   brings as well, so the change shows only if the window generator acts on the configuration at that
   edge, and it cannot. A window is then 3 cycles old, under the 8-cycle minimum, so neither the length
   nor ``timer_enable`` can bring a close. A strobe sampled there with the reset value of
   ``strobe_enable`` is dropped at the next edge when the loaded value clears it, and the masks are taken
   only at selects, which come after the first close. The handshake that follows ends up to one ``pclk``
   edge earlier, and with it the fall of ``STATUS.load_busy``, for which the specification gives no edge.

Run time and figures
--------------------

The workload run grows from 11,644 to 17,874 cycles. On the shared machine it took 1.3 to 1.7 s of
Verilator CPU time before and 1.7 to 2.4 s after, about 0.5 s more. The bench check of each level runs
it once, so ``signoff run --only lock,design,bench`` on both levels takes about 1 s longer. With the
change, ``signoff run signoff/eoc_partition.toml --only bench`` passed (4 of 4 items, 153 s, most of it
the Verilator build), ``signoff run signoff/eoc_top.toml --only bench`` passed (16 of 16 items, 161 s),
and ``tb/run.sh`` passed all twelve runs, which took 21.3 s together.

``bench_cycles`` (11,644 in ``runs/signoff.csv`` for both levels) becomes 17,874, so the ``record`` check
of a full sign-off needs the figures recorded again. The power of both levels is taken from the
workload run's activity and will move as well. It was not measured. With the new sections
``--only design`` and ``--only coverage`` passed on both levels (coverage 3 of 3 items each), and
``gatesim`` was not run.
