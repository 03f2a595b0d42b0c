================
Physalis-LL Runs
================

1 Runs table
============

Each row is one implementation run of a level at the stage it reached. Slack
is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 25 ps setup
uncertainty. Up to run 11 it was read by ``make report`` on ideal clocks, and
hold before the clock tree and hold repair, which only shows the state of the
constraints. From run 12 on, WNS and WHS are the worst of both modes at SS
and FF, timed one corner at a time with propagated clocks: after the tree on
placement parasitics, after routing by sign-off. Routing overflow and DRC
count are not available before routing (shown as ``-``), and ``-`` also marks
a figure that a stopped run did not read. Cell area excludes taps and fill.

====  ============  =========  ===========  ==========  =========  ========  =====  ===========  =======  ===========
Run   Level         Stage      WNS (ps)     TNS (ps)    WHS (ps)   Overflow  DRC    Area (um2)   Cells    Utilization
====  ============  =========  ===========  ==========  =========  ========  =====  ===========  =======  ===========
01    physalis_phy  placement  -54.4        -270.8      3.5        -         -      2,245        15,036   41.1%
02    physalis_phy  placement  -108.8       -315.8      12.0       -         -      2,302        15,301   57.3%
03    physalis_phy  placement  -1,787.3     -3,738.0    -4,967.2   -         -      3,161        21,038   78.7%
04    physalis_phy  placement  -1,606.2     -3,418.0    -4,893.5   -         -      3,173        21,264   56.7%
05    physalis_top  placement  -8,110.3     -2,927,443  -8,370.7   -         -      3,686        22,140   23.1%
06    physalis_top  placement  -1,611.1     -14,744.8   -4,902.4   -         -      3,563        21,623   25.5%
07    physalis_top  placement  -1,622.6     -4,690.7    -4,889.1   -         -      3,615        21,432   25.9%
08    physalis_phy  placement  -20.6        -201.3      11.8       -         -      3,171        21,238   56.7%
09    physalis_top  placement  -31.7        -1,424.9    -5.2       -         -      3,616        21,446   25.9%
10    physalis_phy  placement  -19.0        -209.0      11.9       -         -      3,171        21,561   56.6%
11    physalis_top  placement  -30.1        -1,455.9    -4.9       -         -      3,623        21,479   25.9%
12    physalis_phy  tree       9.8          0.0         4.4        -         -      -            -        -
13    physalis_phy  routed     8.7          0.0         -0.2       0         0      3,361        23,134   60.6%
14    physalis_top  tree       -25.3        -1,193.1    -2,699.7   -         -      -            -        -
15    physalis_phy  routed     met          0.0         met        0         -      -            -        -
16    physalis_top  tree       met          0.0         -73.9      -         -      -            -        -
17    physalis_phy  routed     8.3          0.0         4.0        0         0      3,354        22,806   60.5%
18    physalis_top  routed     met          0.0         -27.5      0         0      4,796        33,467   -
19    physalis_phy  routed     9.6          0.0         2.6        0         0      3,348        22,522   60.3%
20    physalis_top  routed     9.5          0.0         2.2        0         0      4,857        34,259   -
21    physalis_phy  routed     -            -           -          0         0      -            -        -
22    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
23    physalis_top  groute     1.6          0.0         10.0       0         -      -            -        -
24    physalis_top  groute     0.2          0.0         10.0       0         -      -            -        -
25    physalis_top  routed     7.0          0.0         6.3        0         0      4,665        31,192   -
26    physalis_top  tree       -            -           -          -         -      -            -        -
27    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
27    physalis_top  routed     -20.1        -23.3       6.3        0         0      4,677        31,349   -
27    physalis_top  eco        3.4          0.0         6.3        0         0      4,677        31,349   -
28    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
28    physalis_top  eco        3.4          0.0         6.3        0         0      4,677        31,349   -
29a   physalis_top  groute     0.3          0.0         10.0       0         -      -            -        -
29b   physalis_top  groute     0.6          0.0         10.0       0         -      -            -        -
29c   physalis_top  groute     0.5          0.0         10.0       0         -      -            -        -
30    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
30    physalis_top  tree       15.2         0.0         -33.9      -         -      -            -        -
31    physalis_top  groute     15.1         0.0         10.0       0         -      -            -        -
34    physalis_top  groute     15.1         0.0         10.0       0         -      -            -        -
35    physalis_top  routed     7.0          0.0         -4.2       0         0      4,416        27,821   -
37    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
37    physalis_top  routed     7.0          0.0         3.3        0         0      4,423        27,913   -
39    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
39    physalis_top  eco        7.0          0.0         6.3        0         0      4,462        28,438   -
41    physalis_top  eco route  -            -           -          -         -      -            -        -
42    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
42    physalis_top  eco        7.0          0.0         6.3        0         0      4,462        28,438   -
42    physalis_top  eco route  -            -           -          -         2,635  -            -        -
43    physalis_top  eco flow   -184.6       -           -12.6      0         0      -            -        -
44    physalis_phy  routed     9.2          0.0         3.2        0         0      3,346        22,795   57.8%
45    physalis_top  eco flow   -46.5        -           -7.6       0         0      -            -        -
47    physalis_top  eco flow   -68.1        -           9.9        0         0      -            -        -
48    physalis_phy  routed     9.5          0.0         4.4        0         0      3,382        22,924   58.4%
48    physalis_top  eco        7.5          0.0         0.5        0         0      4,497        28,672   -
49    physalis_top  tree       -            -           -          -         -      -            -        -
50    physalis_phy  routed     9.9          0.0         4.1        0         0      3,383        22,930   57.7%
50    physalis_top  eco route  -            -           -          -         -      -            -        -
51    physalis_phy  routed     9.9          0.0         4.1        0         0      3,383        22,930   57.7%
51    physalis_top  eco        8.2          0.0         7.6        0         0      4,989        35,437   -
52    physalis_phy  routed     9.9          0.0         4.1        0         0      3,383        22,930   57.7%
53    physalis_phy  routed     9.9          0.0         4.1        0         0      3,383        22,930   57.7%
54    physalis_phy  routed     9.9          0.0         4.1        0         0      3,383        22,930   57.7%
54    physalis_top  eco        8.2          0.0         7.6        0         0      4,989        35,437   -
55    physalis_phy  routed     9.4          0.0         3.3        0         0      3,388        -        57.8%
56    physalis_phy  routed     9.4          0.0         3.3        0         0      3,388        -        57.8%
56    physalis_top  eco        7.6          0.0         6.4        0         0      5,055        -        -
57    physalis_phy  routed     9.4          0.0         3.3        0         0      3,388        -        57.8%
57    physalis_top  eco        7.6          0.0         6.4        0         0      5,073        -        -
58    physalis_top  tree       -            -           -          -         -      -            -        -
59    physalis_top  tree       -            -           -          -         -      -            -        -
60    physalis_top  tree       -            -           -          -         -      -            -        -
61    physalis_top  tree       -            -           -          -         -      -            -        -
62    physalis_phy  routed     8.5          0.0         4.9        0         0      3,417        23,045   58.2%
62    physalis_top  routed     3.5          0.0         -9.1       0         0      5,017        -        -
63    physalis_phy  routed     8.5          0.0         4.9        0         0      3,417        23,045   58.2%
63    physalis_top  routed     2.7          0.0         8.3        0         0      5,020        -        -
64    physalis_phy  routed     -            -           -          0         0      -            -        57.5%
64    physalis_top  tree       -            -           -          -         -      -            -        -
65    physalis_top  tree       -            -           -          -         -      -            -        -
66    physalis_top  tree       -            -           -          -         -      -            -        -
67    physalis_phy  routed     7.5          0.0         3.5        0         0      3,421        22,749   57.5%
67    physalis_top  routed     9.7          0.0         3.1        0         0      4,408        -        -
====  ============  =========  ===========  ==========  =========  ========  =====  ===========  =======  ===========

The top's cells and area are its own logic, without the partitions and SRAMs.
Its utilization counts cells over the rows left free by the partitions and
SRAMs. The records below describe the runs that decided something.

2 Records
=========

The records are kept beside this table:

- ``run-01-partition-size.rst``: runs 01 to 03, partition size and staging depth
- ``run-04-scan-mode-gating.rst``: run 04, scan_mode through the test clock muxes
- ``run-05-partition-views.rst``: run 05, partition timing views before the clock tree
- ``run-06-top-port-buffers.rst``: run 06, buffers on the top's lane pins
- ``run-08-placed-baseline.rst``: runs 08 to 11, placed baseline of both levels
- ``run-12-partition-clock-tree.rst``: run 12, partition clock tree and forwarded clock
- ``run-13-partition-routed.rst``: run 13, first routed partition and its sign-off
- ``run-14-top-forwarded-clock-view.rst``: run 14, the forwarded clock arcs of the partition's views
- ``run-15-partition-fixes-and-top-hold.rst``: runs 15 and 16, partition fixes and the top's hold after the tree
- ``run-17-partition-frozen-rtl.rst``: run 17, partition of the frozen RTL and its full sign-off
- ``run-18-top-tree-and-routing.rst``: run 18, the top on run 17's views, routed, GDS and sign-off
- ``run-19-partition-resignoff.rst``: run 19, the partition rebuilt on the RTL with the reset-guarded assertions, and its SIGNOFF PASS
- ``run-20-top-routed-signoff.rst``: run 20, the top with its port buffers and flow relations on run 19's views, routed, GDS, sign-off and the flat scripts
- ``run-21-partition-58-percent.rst``: runs 21 and 22, the partition sized at 58% with an SLVT tree, slew at sign-off, and its SIGNOFF PASS
- ``run-23-top-closure.rst``: runs 23 to 26, the top's tree balanced against the partitions and its chains restitched, the port buffer band and the denser grid, routed with the ECO stage
- ``run-27-release.rst``: run 27, release 1.0, ``make signoff`` of both levels from a clean checkout, and the ECO stage's threshold-voltage swaps on its routed top
- ``run-28-release.rst``: run 28, release 1.1, ``make signoff`` of both levels from a clean checkout with SIGNOFF PASS at both, the ECO stage's threshold-voltage swaps inside it, and the views written twice
- ``run-29-top-tree-trials.rst``: run 29, the causes of the top's hold buffers, setup before the ECO and detailed routing time, read from run 28's databases, and three trials judged at the tree, at global routing and on one detailed routing pass
- ``run-30-top-rebuild.rst``: runs 30 and 31, ``make signoff`` of the new tree steps stopped at the top's tree (hold repair held back by the setup margin, late receive SRAM clocks), and the top again from its tree
- ``run-32-top-release.rst``: runs 32 to 38, the flow constraints' read time, the scan inputs' hold and the SRAMs' setup guard, trials 32 to 39, cell padding at placement, the SRAM clock buffers, and run 37, a clean build that failed one check and the flat clock report
- ``run-39-release.rst``: run 39, release 1.2, ``make signoff`` of both levels from a clean checkout with every level and script passing, after the SRAM clock window and the partition clock pin repeaters (trial 40 at global routing)
- ``run-41-counter-eco.rst``: runs 41 and 42, release 1.3, the counter ECO on release 1.2's routed top: the script's development on run 39's top (stopped in detailed routing on DRT-1231) and ``make signoff`` with the ECO from a clean checkout
- ``run-48-repairs.rst``: runs 48 to 54, five port faults repaired in the RTL of both levels, the partition core widened inside its outline, the top's hold margin raised after run 50's miss, ``make signoff`` of both levels from a clean checkout with every level and script passing (run 51), and the bench tests for a second mutant draw signed off in runs 52 to 54
- ``run-55-receive-order.rst``: runs 55 to 57, receive words kept behind waiting events in the partition's staging FIFO, ``make signoff`` of both levels with SIGNOFF PASS at both and the flat core_clk skew missed (run 56), and a tree step for late clock gates with SIGNOFF PASS at both levels and the flat skew still missed (run 57)
- ``run-58-lane-faults.rst``: runs 58 to 62, a lane held in SP3 after link enable toggled during OOB, loss marks behind waiting events and a duplicated FRAME_ONE, tree trials for the flat core_clk skew on run 57's placed top, the lane port buffers made BUFx4f, and ``make signoff`` of the repaired design, which signed off the partition but missed its utilization, and whose top's ECO stage was stopped in DRT-1231 restarts
- ``run-63-receive-hold.rst``: run 63, the receive lane inputs' hold in mode shift at the top mended by a second lane port cell, and ``make signoff`` of both levels with SIGNOFF PASS at both, the top's ECO stage stopped in its reroute
- ``run-64-flush-pacing.rst``: runs 64 to 67, the elastic buffer's flush paced during a lane reset, the partition core widened for its utilization, tree trials that found the top's 25 ps hold margin behind its hold buffers, hold swaps in the ECO stage, and ``make signoff`` of both levels
