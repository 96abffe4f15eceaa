Sixth pass: useful skew at the top's clock gates
================================================

Run 68 (``runs/fifth_pass.rst``) left the top 0.236 ns short of setup on ``hit_count[94]``. This pass
reads that path's clocks, takes out the cause in the top's ECO, and closes the hold miss that flat
timing found at three top inputs. The floorplan, placement, clock tree and routing of run 68 (the band
with the output buffer banks at its ends, from run 61's placement at ``4693c95``) are not changed.

The worst path's clocks
-----------------------

The path of run 68's final database, with its clocks expanded (``report_checks -format
full_clock_expanded`` on the extraction, slow corner)::

   launch  clk -> clk_rebalance_2 -> clk_register_head -> delaybuf_68..80 -> clkbuf_regs_0_clk
           -> clkbuf_0_clk_regs -> ... -> clkleaf11332 -> hit_words_q[4]/CLK           5.423 ns (late)
   capture clk -> clk_rebalance_2 -> clk_register_head -> clkbuf_0_clk -> delaybuf_63..67
           -> ... -> u_hit_counters.g_partition[2].u_hit_gate -> ... -> hit_count[94]/CLK
                                                                                       4.924 ns (early)
   clock reconvergence pessimism                                                       0.030 ns
   slack                                                                              -0.236 ns

The tool builds the clock gates a tree of their own (``clkbuf_*_clk``), apart from the register tree
(``clkbuf_*_clk_regs``), and the two part at ``clk_register_head``, 0.31 ns after the port. Both reach
the band's centre after about 5 ns, so the 5% late derate on the launch and the 5% early derate on the
capture cost this path about 0.5 ns, of which the pessimism removal of the shared root gives back 0.030
ns. The register launches from the register tree; the counter is behind a clock gate.

Per gate, on run 68's final database (``probe``, not kept in the flow), the worst setup into each gated
group and out of it: partition 2's hit counter read -0.236 ns in and +0.304 ns out (its own carries),
and its snapshot registers, which read the counter, had 0.97 ns of setup. So the counter's clock could
come later without harm to the paths that it launches.

What changed (``5e9c79c``)
--------------------------

- ``flow/top/useful_skew.tcl``, called by each top ECO round before its hold repair: for each of the 96
  gated groups (the registers behind one clock gate), the worst setup from a register, macro or port
  outside the group into it, and from the group to anything outside it. Every group below 0.3 ns in,
  worst first, gets ``sg13g2_buf_2`` stages in front of its gate's clock pin, one at a time, at most six;
  a stage is kept only if the lesser of the two slacks rises by 5 ps, and is taken out again otherwise.
  The paths among a group's own registers keep their skew.
- ``flow/eco.tcl``: paths from the top's inputs to its registers on ``clk`` are buffered to 0.18 ns of
  hold (up to five passes of ``sg13g2_buf_1``, each only where the endpoint keeps 0.5 ns of setup).
  Flat timing measures the port budgets from the mean arrival of all registers, the partitions' among
  them: 2.144 ns at the fast corner in run 68, against 2.244 ns for the top's own, so the top's 0.060 ns
  of hold at ``window_strobe_i``, ``scan_in_i[17]`` and ``ser_ready_i`` read -0.006 ns there. ``pclk``
  clocks no partition register and keeps its reference.

A first try counted the launch clock's root as the start of every path and put six stages on groups
whose worst path was their own; a second took the candidates from the first 2,000 failing endpoints and
missed partition 2's hit counter; a third buffered the hold of the APB inputs on ``pclk`` (266 buffers).
Each was stopped within its first ECO round and is not counted as a run.

Run 72
------

Run 68's routed top (``8_route`` and its extraction), rerun from the ECO with the flow of ``5e9c79c``,
8 threads:

=====  ==============  ==================  ================  =============  ==================  ================
round  routed          after useful skew   after hold        after setup    after the last      extracted
                                           repair            and sizing     hold buffers
=====  ==============  ==================  ================  =============  ==================  ================
1      -0.461 ns       -0.461 ns,          -0.455 ns,        +0.102 ns      +0.102 ns,          -0.055 ns,
                       hold -0.111 ns      hold +0.025 ns                   hold +0.056 ns      hold +0.045 ns
2      -0.055 ns       -0.055 ns,          -0.055 ns         +0.104 ns      +0.104 ns,          +0.006 ns,
                       hold -0.018 ns                                       hold +0.060 ns      hold +0.052 ns
=====  ==============  ==================  ================  =============  ==================  ================

The routed top's -0.461 ns is ``test_mode_i`` into the receive buffers' resets under its maximum delay,
which the setup repair closes. Round 1 put 15 stages on six groups (the final concentrator's word and
spare registers 4 and 2, the hit counters of partitions 3, 2 and 1 4, 2 and 2, the head of stream 1
1), round 2 five more on four of them. The other 44 groups below 0.3 ns took none, since a stage did
not raise the lesser of their two slacks by 5 ps; for the receive buffers' entry registers and the
formatter's capture registers the worst path in was ``test_mode_i`` into their resets under its maximum
delay, which does not see the clock's latency (a probe on the routed top, not kept). Round 1 rerouted 764 nets (run 68: 567), round
2 214. In run 68 the first round's extraction read 0.3 ns worse than its own estimate; here 0.157 ns.

The final database (extracted, slow corner): setup +0.006 ns at ``u_partition0/rst_n``, then
``overflow_count[94]`` (+0.03 ns, the counter's own carry) and the west bank's ``B_MEN``; hold +0.052 ns.
The router left no marker and no antenna net.

``make flat-timing`` on run 72's databases::

   FLAT TIMING PASS: func slow, setup WNS 0.035 ns, TNS 0.000 ns, 0 violating endpoints, crossing WNS 0.147 ns, clk arrival spread 1.177 ns
   FLAT TIMING PASS: func fast, hold WNS 0.033 ns, TNS 0.000 ns, 0 violating endpoints, crossing WNS 0.033 ns, clk arrival spread 0.533 ns
   FLAT TIMING PASS: scan_shift slow, setup WNS 5.705 ns, TNS 0.000 ns, 0 violating endpoints, crossing WNS 26.747 ns, clk arrival spread 1.177 ns
   FLAT TIMING PASS: scan_shift fast, hold WNS 0.033 ns, TNS 0.000 ns, 0 violating endpoints, crossing WNS 0.033 ns, clk arrival spread 0.533 ns

The register arrival spread rose from 0.543 to 1.177 ns (slow) because the delayed groups are meant to
come later; it is a report, not a limit. ``make bank-timing``: the west bank's inputs have +0.055 ns of
setup (``read_pointer_q[2]`` to ``B_MEN``; +0.249 ns in run 68) and the east bank's +0.647 ns; hold into
the banks is at least +0.990 ns, and the read data leave them with at least +2.180 ns of setup.

Sign-off figures of run 72
--------------------------

``signoff run signoff/eoc_top.toml --only size,design,structure,placement,parasitics,electrical,slack,
corners,bench,routing,exceptions,clocks,constrained,power,ir,levels,goals,record --record`` on run 72's
databases, with the partition's own sign-off report of run 61 beside them (its GDS is byte for byte
run 72's, ``cmp``), wrote the top's rows of ``runs/signoff.csv``: setup +0.035 ns, hold +0.052 ns, cell
area 416,969 um2 without the macros, wire length 2,736,670 um. The partitions' rows are unchanged.

The top's supply pins at the west edge
--------------------------------------

``make handoff`` on run 72's databases stopped in its LEF check (``flow/handoff.tcl``)::

   supply pin shapes: {VDD Metal5} 4 {VDD TopMetal2} 22 {VDD Metal1} 4 {VSS Metal5} 4 {VSS TopMetal2} 22 {VSS Metal1} 3
   Error: handoff.tcl, 264 supply pins of build/handoff/eoc_top/eoc_top.lef outside TopMetal2 and the Metal1 rail ends: {VDD on Metal5 at 0 130.78 0.2 132.78} ...

The west output buffer bank stands flush with the core's west edge (DR-26), so the bank grid's eight
Metal5 straps (macro and 2 um halo, ``flow/top/pdn.tcl``) ran to the die's west edge, and the grid put a
0.2 um supply pin on each end. Release 1.0's banks stood at the centre, and the check had not met this.
The final stage now cuts back every supply strap that touches a side edge, other than the Metal1 rails
and TopMetal2, by 0.5 um, with the pin boxes on the part cut off (``flow/final.tcl``, ``f502b76`` and
``375ad71``). The first try cut 2 um, the halo's width, and its own guard stopped it: the west bank's VSS
straps meet the west TopMetal1 edge strap in vias from x = 1 um. The second cut the straps but left
their pins, which the LEF check showed again. The cut changes no signal net: the top's extracted slack
stayed +0.006 ns and hold +0.052 ns, and the LEF check then passed::

   supply pin shapes: {VDD TopMetal2} 22 {VDD Metal1} 4 {VSS TopMetal2} 22 {VSS Metal1} 3

A ``make signoff`` that had started at ``ef9f4b2`` was stopped when this was found, and another at
``f502b76`` when the pins were found; neither had left the partition's stages, and neither is counted
as a run.

Release 1.1
-----------

The release commit is ``375ad71``. Its checkout took run 72's build folder (run 61's partition and
placement, run 68's tree and routes, run 72's ECO), and ``make NUM_THREADS=8 ABSTRACT_SOURCE=9_final
handoff`` first brought it up to date by content: the partition's ECO and final stages ran again,
because ``flow/eco.tcl`` and ``flow/final.tcl`` had changed, and wrote databases byte for byte those
they replaced (``cmp``), so that no later stage of either level ran again; the top's final stage ran
again with the cut straps. The hand-off then wrote and checked the 24 views of both levels::

   handoff: 24 views of 2 levels listed in build/handoff/index.csv (commit 375ad7163bd7, clean)

``signoff run signoff/NAME.toml --release --out build/release/NAME`` ran on each level in that checkout,
side by side::

   PASS  drc          3 of 3 items passed, 864 s
   PASS  slack        36 of 36 items passed, 968 s
   PASS  lvs          11 of 11 items passed, 1038 s
   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  lvs          11 of 11 items passed, 574 s
   PASS  slack        36 of 36 items passed, 994 s
   PASS  drc          3 of 3 items passed, 1117 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 8.1648e+06 (at most 7.49e+06) [open: 8,164,800 um2 ... (DR-12, doc/plan.rst); run 61]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL eoc_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The release bars allow no open item, so the outline goal fails the top's release run, as in release
1.0. Both release runs note that the kit's extra DRC rules were not run ("this is a release of over
10,000 cells"). ``lock`` has nothing to compare in a checkout outside the project's working copy;
``signoff lock`` passed in the working copy at the release commit. The top's ``levels`` check read the
partition's own sign-off report under ``build/signoff/eoc_partition``, which in this checkout is run
61's (SIGNOFF PASS), on the partition GDS that the release carries byte for byte (``cmp``). The top's release figures equal the recorded ones (``record``, 20 of
20): setup +0.035 ns, hold +0.052 ns, IR drop 1.30%, 76.09 mW with the partitions' own figures.

Run 73
------

``make NUM_THREADS=8 SIGNOFF_JOBS=2 signoff`` from a fresh clone of ``375ad71`` with an empty build
folder, 175 minutes. Its final databases, netlists and DEF of both levels, and every earlier database
from the top's detailed route on, are byte for byte those of the release checkout (sha256); its GDS
files differ from them only in their date records (compared record by record), and its SPEF files in
their date lines. The top's ``7_groute.odb`` came out 4 bytes longer than run 68's, which was not
looked into, since the routed database after it is the same. The verdicts::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  slack        36 of 36 items passed, 96 s
   PASS  lvs          11 of 11 items passed, 604 s
   PASS  drc          3 of 3 items passed, 4576 s
   OPEN  goals        3 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN eoc_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   signoff: every step passed

Every project step passed: the flat timing of run 72 again in all four modes and corners (+0.035 ns
setup, +0.033 ns hold), scan shift at both levels, four-state, both floorplan checks (the top strip's
utilization 34.8%, open under the pending list), both cell audits, the clock report (the top's registers
0.954 ns apart at the slow corner and 0.362 ns at the fast one, the partitions' clk pins 0.074 ns) and
the partition stream check.

Release 1.0 rebuilt (run 74)
----------------------------

``make NUM_THREADS=8 SIGNOFF_JOBS=1 signoff`` from a fresh clone of ``fa2c026`` (release 1.0) with an
empty build folder, beside the work above, 195 minutes::

   SIGNOFF PASS eoc_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 5049 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN eoc_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
   FLAT TIMING PASS: func slow, setup WNS 0.150 ns, ...
   FLAT TIMING PASS: func fast, hold WNS 0.004 ns, ...
   FLAT TIMING PASS: scan_shift slow, setup WNS 4.208 ns, ...
   FLAT TIMING PASS: scan_shift fast, hold WNS 0.004 ns, ...
   signoff: every step passed

``record`` compared the top's figures with those that release 1.0 recorded (runs 45 and 46) and passed,
and the flat timing gave runs 45 and 46's figures again. Its top's placement and tree stage are byte for
byte those of run 63 (sha256). Release 1.0 therefore still rebuilds from its commit.

What stays open
---------------

- The top's outline (8,164,800 um2 against 7,490,000) and the top strip's utilization (34.8% against
  54%), both listed in ``signoff/pending``: the band must be one output buffer bank high (DR-12).
- The top's setup slack at sign-off is +0.035 ns, and +0.006 ns on the flow's own extraction; the
  worst paths are the reset into partition 0 and the carry of partition 2's overflow counter. Any change
  to the top's placement or routing can take it below zero.
- The useful skew mends the cost of the separate clock-gate tree, not its cause: a tree whose gates and
  registers share the trunk would remove the 0.5 ns for every path between them. The tree builder's
  split was not changed.
- The ECO's own timing still reads its rerouted paths better than their extraction (0.157 ns in run
  72's first round, 0.3 ns in run 68), and the second round covers it here.
- The top's release run judged ``levels`` on run 61's partition report in its checkout (same GDS and
  RTL); run 73 judged it on its own partition run.
