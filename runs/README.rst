Runs
====

Every run that decided something, in order. Timing is at the slow corner (1.08 V, 125 C) with 5%
derate and 0.2 ns uncertainty, and hold at the fast corner (1.32 V, -40 C). Runs 1 to 10 had ideal
clocks. GR means global-route parasitics, and "extracted" the flow's own extraction of the routed
layout, which sign-off's figures matched within 1 ps where both exist. Cell area excludes the macros.
DRC counts the router's markers; the kit's deck is reported in the records.

====  ==============  ===========================================  ==========  ==========  =========  ========  ===========  ========  =======
no.   level           run                                          stage       WNS (ns)    TNS (ns)   hold      overflow     area um2  record
====  ==============  ===========================================  ==========  ==========  =========  ========  ===========  ========  =======
1     eoc_partition   ABC target at the clock period               placed      -0.890      -70.0      -0.305    0            414,955   [1]
2     eoc_partition   ABC target at 55%, no repair_timing          placed      -0.677      -108.3     -0.272    0            416,672   [1]
3     eoc_partition   repair_design -buffer_gain 4 (not kept)      placed      +0.101      0          -0.285    0            484,615   [1]
4     eoc_partition   flow at e381f5f                              placed      -0.027      -0.225     -0.285    0            420,848   [1]
5     eoc_top         first top, band of 20 rows                   placed      -1.266      -52.04     -0.131    0            275,747   [2]
6     eoc_top         registered receive-buffer heads              GR          -2.762      -26.03     -0.116    0            n/a       [3]
7     eoc_top         density 0.6, 16 rows above the SRAMs         GR          -4.797      -63.0      -0.202    629          n/a       [3]
8     eoc_top         density 0.6, wire limit 1,000 um             GR          -0.122      -0.14      -0.201    0            n/a       [3]
9     eoc_partition   committed flow at 2dfb8ca                    GR          -0.187      -3.407     -0.259    0            427,634   [4]
10    eoc_top         committed flow at 2dfb8ca                    GR          +0.022      0          -0.204    0            291,970   [4]
11    eoc_partition   clock tree at e4f4338                        CTS         -0.005      -0.005     +0.022    n/a          n/a       [5]
12    eoc_partition   clock tree after the test-mode gate          CTS         -0.237      -1.460     +0.010    n/a          n/a       [6]
13    eoc_partition   first route, full sign-off                   extracted   -0.124      -0.143     -0.022    0            507,199   [6]
14    eoc_top         partition's layer adjustments                GR          n/a         n/a        n/a       34           n/a       [6]
15    eoc_top         repair rounds, antenna repair in GR          GR          -1.406      -5.199     +0.015    0            n/a       [6]
16    eoc_partition   second route, ECO, full sign-off             extracted   +0.177      0          +0.014    0            508,140   [6]
17    eoc_top         last electrical repair, antennas in route    GR          -0.194      -2.473     +0.030    0            n/a       [6]
18    eoc_top         routed, sign-off against routed views        extracted   -0.623      -1.399     -0.070    0            379,273   [6]
19    eoc_partition   rebuilt, ECO with repair_design              extracted   +0.169      0          -0.007    0            n/a       [7]
20    eoc_partition   ECO hold margin 0.06, SIGNOFF PASS           extracted   +0.169      0          +0.040    0            510,786   [7]
21    eoc_top         placed against placed-partition views        placed      +0.163      0          -0.188    0            292,516   [7]
22    eoc_top         clock balance on both corners, Metal3 0.3    GR          -0.015      -0.030     +0.031    8            n/a       [7]
23    eoc_top         Metal3 0.2                                   GR          -0.001      -0.001     +0.031    0            n/a       [7]
24    eoc_top         routed, ECO, sign-off against run 20         extracted   -0.020      -0.020     +0.037    0            390,010   [7]
25    eoc_partition   sign-off again with the bench's reset fix    extracted   +0.169      0          +0.040    0            510,786   [7]
26    eoc_top         wire limit 700 um, leaf repeaters            GR          n/a         n/a        n/a       8            n/a       [7]
27    eoc_top         as 26, 0.1 above Metal3                      GR          +0.055      0          +0.030    7            n/a       [7]
28    eoc_top         run 24's database, final sign-off            extracted   -0.020      -0.020     +0.037    0            390,010   [7]
29    eoc_top         levels, electrical, slack only               extracted   -0.020      -0.020     +0.037    0            390,010   [7]
30    eoc_partition   tree repeaters 150 um, input hold budget     extracted   +0.139      0          +0.037    0            505,514   [8]
31    eoc_top         register tree experiments (run 24's place)   CTS         +0.027      0          +0.017    n/a          n/a       [8]
32    eoc_top         leaf repeaters, against run 30, ECO stopped  extracted   -0.767      -1.728     -0.011    0            n/a       [8]
33    eoc_top         ECO, fixed balance target, stopped           extracted   -0.767      -1.728     -0.011    0            n/a       [8]
34    eoc_top         ECO complete, registers balanced             extracted   -0.241      -9.960     -0.014    0            n/a       [8]
35    eoc_top         ECO, trunk branches only                     extracted   +0.048      0          +0.010    0            n/a       [8]
36    eoc_top         ECO, column-input offset search, stopped     ECO         n/a         n/a        n/a       0            n/a       [8]
37    eoc_top         ECO with the offset search                   extracted   -0.077      -0.077     +0.040    0            388,652   [8]
38    both            make signoff from an empty build folder      sign-off    see [8]     n/a        n/a       0            n/a       [8]
39    eoc_top         ECO with supplied balance stages (stopped)   ECO         n/a         n/a        n/a       0            n/a       [8]
40    both            make signoff again, top from its ECO         sign-off    see [8]     n/a        n/a       0            n/a       [8]
41    eoc_top         sign-off of run 40's top, setup row removed  sign-off    +0.020      0          +0.040    0            388,652   [8]
42    eoc_top         far-leaf repeaters on every tree buffer      CTS         +0.021      0          +0.020    n/a          n/a       [9]
43    both            make signoff at 53d8fdb, e02d35f (stopped)   n/a         n/a         n/a        n/a       n/a          n/a       [9]
44    eoc_top         register tree balance (run 40's placement)   CTS         +0.005      0          +0.013    n/a          n/a       [9]
45    both            make signoff from an empty build folder      sign-off    +0.150      0          +0.055    0            386,814   [9]
46    both            make signoff, release commit fa2c026         sign-off    +0.150      0          +0.055    0            386,814   [9]
47    eoc_top         banks at the centre, 12 rows above them      GR          n/a         n/a        n/a       444          n/a       [10]
48    eoc_top         banks at the centre, 8 rows                  CTS         -3.661      -70.163    -1.473    70,671       n/a       [10]
49    eoc_top         banks at the centre, 4 rows (stopped)        CTS         n/a         n/a        n/a       n/a          n/a       [10]
50    eoc_top         banks at the ends, 4 rows                    GR          -0.144      -0.497     +0.028    0            n/a       [10]
51    eoc_top         banks at the ends, 0 rows                    GR          n/a         n/a        n/a       41,629       n/a       [10]
52    eoc_top         banks at the ends, 2 rows                    GR          n/a         n/a        n/a       11           n/a       [10]
53    eoc_top         banks at the ends, 1 row                     GR          n/a         n/a        n/a       39,250       n/a       [10]
54    eoc_top         2 rows, shared ties                          GR          -1.055      -5.642     +0.030    0            n/a       [10]
55    eoc_top         3 rows, shared ties                          GR          +0.032      0          +0.032    0            n/a       [10]
56    eoc_top         3 rows, ties, registers at the bank pins     GR          -0.135      -0.244     +0.030    0            n/a       [10]
57    eoc_top         2 rows, ties, registers at the bank pins     GR          n/a         n/a        n/a       657          n/a       [10]
58    eoc_top         2 rows, as 57 with ABC at 45%                GR          n/a         n/a        n/a       672          n/a       [10]
59    eoc_top         3 rows, as 56 with ABC at 45%, 8 threads     GR          -0.053      -0.075     +0.031    0            n/a       [10]
60    eoc_top         as 59, read clock gates at the banks         extracted   -0.427      -1.770     +0.052    0            417,942   [10]
61    both            make signoff at 4693c95 (3 rows, ABC 35%)    sign-off    -0.601      -7.518     +0.059    0            413,885   [10]
62    both            make signoff, 4 rows, margin 0.2 (stopped)   GR          -2.036      -10.476    +0.022    0            n/a       [10]
63    eoc_top         release 1.0's top again (stopped)            GR          +0.054      0          +0.027    0            n/a       [10]
64    eoc_top         run 61's ECO, hold first (stopped)           ECO         -1.132      -28.930    +0.060    n/a          n/a       [10]
65    eoc_top         second ECO round on run 61 (stopped)         ECO         n/a         n/a        n/a       n/a          n/a       [10]
66    eoc_top         leaf-level register balance, 3 ECO rounds    extracted   -0.487      -1.433     +0.060    0            n/a       [10]
67    eoc_top         run 66 with setup repair repeated (stopped)  ECO         -0.023      -0.333     +0.060    n/a          n/a       [10]
68    eoc_top         run 66 with hold repaired first, 2 rounds    extracted   -0.236      -0.454     +0.059    0            n/a       [10]
69    eoc_top         run 68, sizing first (stopped, GRT-0116)     extracted   -0.379      -1.554     +0.045    n/a          n/a       [10]
70    eoc_top         placement density 0.45 (stopped)             GR          -0.440      -1.903     +0.031    0            n/a       [10]
71    eoc_top         run 68's first ECO round with a probe        extracted   -0.339      -1.008     +0.045    0            n/a       [10]
72    eoc_top         useful skew at gated groups, port hold       extracted   +0.006      0          +0.052    0            416,969   [11]
73    both            make signoff at 375ad71, release 1.1         sign-off    +0.035      0          +0.052    0            416,969   [11]
74    both            make signoff at fa2c026, release 1.0 again   sign-off    +0.150      0          +0.055    0            386,814   [11]
75    both            RTL revision 2, new machine, 3 ECO rounds    extracted   -0.065      -0.065     +0.060    0            n/a       [12]
76    eoc_top         run 75's route, register skew (flat -0.043)  extracted   +0.115      0          +0.060    0            n/a       [12]
77    eoc_top         run 75's route, band inputs sized            sign-off    +0.117      0          +0.060    0            412,705   [12]
====  ==============  ===========================================  ==========  ==========  =========  ========  ===========  ========  =======

Records:

1. ``partition_place_first.rst``: ABC's delay target, the reset tree and buffer gain.
2. ``top_place_first.rst``: the band height and the pop loop.
3. ``top_place_closure.rst``: registered receive-buffer heads, density and wire-length repair.
4. ``committed.rst``: the committed state, with CI's function checks and the floorplan checks.
5. ``partition_cts_first.rst``: the partition's clock tree with early SRAM clocks.
6. ``first_pass.rst``: both levels to GDS, the ECO and the first full sign-off of the partition.
7. ``second_pass.rst``: fixes from run 18, the partition signed off, the top rebuilt against the routed
   partition.
8. ``third_pass.rst``: the partition's tree and input hold budget, the top's register tree experiments,
   the ECO's trunk balance, hold-chain bypass and capacitance split, and the sign-off runs from an empty
   build folder. ``mutants.rst``: the bench's sections for the surviving mutants.
9. ``fourth_pass.rst``: the far clock nets, the partition's column-input budget and the flat timing, the
   top's register tree balance, the sign-off runs from an empty build folder (runs 45 and 46) and release
   1.0. Runs 45 and 46 list the top's figures; the partition's are in the record.
10. ``fifth_pass.rst``: the crossing at the output buffer banks, the banks at the ends of the band and
    the rows above them, shared tie cells and read data registers at the bank pins, the top's ABC
    target, ``make signoff`` of the 3-row band (run 61), the register tree's leaf-level balance, the
    ECO rounds and the top's placement density (runs 62 to 71). Run 66's row is after its third ECO
    round; its second ended at -0.201 ns.

11. ``sixth_pass.rst``: the worst path's clocks in run 68, useful skew for the top's gated register
    groups and hold margin at the top's ``clk`` inputs (run 72), the supply straps at the west die edge,
    ``make signoff`` at ``375ad71`` (run 73), release 1.1, and release 1.0 rebuilt from its commit (run 74). Run 73 lists the top's figures at
    sign-off; the partition's are those of runs 45 and 46, which it repeated.
12. ``seventh_pass.rst``: RTL revision 2 (snapshot handshake and ``STATUS``), flat timing of both checks,
    the top laid out again with register skew and band-input sizing in its ECO (runs 75 to 77), sign-off
    and release 1.2. Run 75's partition repeated release 1.0's figures.

Pictures: ``eoc_partition_place.png`` (run 9) and ``eoc_top_place.png`` (run 10), written by
``flow/report_place.tcl``, and ``eoc_partition_final.png`` (run 46 at ``fa2c026``, the same databases as run
45 at ``cb03ce4``; the partition did not change since) and ``eoc_top_final.png`` (release 1.2: run 77's final
database at ``eea51e9``), written by ``flow/picture.tcl``. Release 1.0's and 1.1's ``eoc_top_final.png``
are the files at ``fa2c026`` and ``375ad71``. The band's pictures,
written by ``flow/band_picture.tcl`` from global-route databases: ``band_before_centre.png`` and
``band_before_centre_congestion.png`` (release 1.0's top, run 63 at ``fa2c026``, x = 3,800 to 6,200 um),
``band_after_centre.png``, ``band_after_centre_congestion.png``, ``band_after_west_bank.png`` and
``band_after_west_bank_congestion.png`` (run 66, on the flow of ``588ae5e``, whose global route is that
of runs 68 and 69).
