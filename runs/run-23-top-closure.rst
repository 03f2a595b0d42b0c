==========================================================
Runs 23 to 26: the top balanced, restitched, regridded
==========================================================

Run 20 left the top with four misses: static IR drop on VSS (1.672%
against the top's 1.5%), sign-off's port buffer rule on the 122 ports that
run by a wire into a partition pin, flat ``core_clk`` skew (114.6 ps at SS
against 100 ps) and the flat setup of the ``pe_rx_ready`` paths (-8.2 ps).
Half of its 7,915 hold buffers at the tree sat on scan inputs, and its
detailed routing took 2 hours 8 minutes on 8 threads. Runs 23 and 24 judged
the fixes at the tree and at global routing; run 25 built the top with all
of them on the routed views of partition run 22.

1 Trials at the tree and at global routing
==========================================

Two trials judged the top's flow changes before any detailed routing. Both
started from the same synthesis as run 20 and stopped at global routing.

Run 23 kept run 20's outline, placement and partition views (run 19) and
changed the clock tree step only. The tree builder had put the partitions'
clock pins on the macro tree, so their flops arrived up to 77 ps after the
mean of the top's own flops, and the chains, stitched in placement order,
sent thousands of scan paths across clock branches. Two steps were added
after the tree and before its hold repair:

- each partition's ``core_clk`` pin is balanced so that its latest flop
  lands on the mean arrival of the top's own flops. The partition's
  insertion is read from the ``max_clock_tree_path`` of its timing views,
  scaled by the late derate of the constraints. A late pin moves above the
  buffer that drives it, an early one gets a buffer ahead of it, and a step
  stands only where it brings the pin closer. Late leaves of the top's own
  register tree move to a nearer parent.
- the top's two chains are stitched again, with their ends and lengths
  kept, flops of one leaf net together and leaves ordered from late to
  early clock arrival.

Flat ``core_clk`` at the tree, with run 19's routed partition and the top's
placement parasitics:

=====================  ==========================  ==========================
Figure                 Run 20                      Run 23
=====================  ==========================  ==========================
Tree, SS               369.7 to 528.0 ps, 103.5    369.9 to 499.8 ps, 75.4
Tree, FF               213.2 to 318.6 ps, 75.7     213.2 to 308.4 ps, 65.5
Global routing, SS     -                           381.0 to 513.0 ps, 76.7
Global routing, FF     -                           219.5 to 325.2 ps, 75.5
=====================  ==========================  ==========================

Hold buffers at the tree, by the sink that each chain of them ends on:

=============  ======  ======
Sink           Run 20  Run 23
=============  ======  ======
Scan input     4,356   420
Data input     1,360   1,340
SRAM pin       1,612   1,757
Other          587     563
Total          7,915   4,080
=============  ======  ======

The top's own cells fell from 35,680 to 31,836 at the tree. At global
routing the flat setup of the ``pe_rx_ready`` paths rose from -0.1 ps
(run 20 at the tree) to +61.1 ps, since the mean arrival that their budget
counts from now lies among the partitions' flops as well as the top's.

Run 24 took the partition's new 64.80 um outline (from its placed views) and
changed the floorplan and the grid:

- the top grows to 285.98 x 170.64 um (48,800 um2), and its core reaches
  down to 1.08 um above the south edge, which leaves four rows between the
  lane pins and the partitions. Each of the 112 lane pins but ``rx_clkN``
  gets a BUFx4 there, centred within 27 nm of its pin, fixed and kept from
  repair, so every bit of a lane sees the same delay. The partitions' scan
  pins get a buffer beside their top ports;
- the M6 straps stand every 2.7 um and the M7 straps every 5.4 um, half the
  pitch before, with one M6 pair on each partition's middle row.

Sign-off's ``ir`` check needs routed nets, so the grid was judged on run
20's routed database with its grid alone rebuilt: VSS fell from 1.672% to
0.968% and VDD from 1.388% to 0.640% (worst at an SRAM and at partition 1).
The drop maps before and after are ``physalis_top_ir_run20.png`` and
``physalis_top_ir_grid.png``. At global routing run 24 had no overflow
(10.8% of the resources) and the lane windows inside their budgets on
global-routing parasitics (receive spread 3.4 ps, transmit data 4.1 to
14.5 ps ahead of ``tx_clk`` at SS).

2 Run 25: routed, with the ECO stage
====================================

Run 25 built the top from synthesis with the flow of commit ``594cc36``, on
the views of partition run 22, with the receive credit RTL of ``e1a0270``.

The tree step balanced the partitions' clock pins from +46.3, +87.0, +80.5
and +34.0 ps after the target to +4.2, -14.3, -8.7 and +8.1 ps at SS, by
moving the pins 10 tree levels up and adding no buffer, and restitched the
two chains (3,243 flops each over 762 leaf nets):

.. code-block:: text

   [INFO FLW-0966] Partition balance: own flops 441.1 to 513.1 ps at SS, target 478.7 ps, late derate 1.05.
   [INFO FLW-0968] Partition balance: pins moved up 10 levels, 0 buffers added.
   [INFO FLW-0929] Scan chain 0 restitched: 3243 flops, 762 leaf nets in all.
   [INFO RSZ-0032] Inserted 4289 hold buffers.

======================================  =======================  =======================
Figure                                  Run 25                   Run 20
======================================  =======================  =======================
Hold buffers at the tree                4,289                    7,915
of them on scan inputs                  455                      4,356
Hold buffers at global routing          401                      419
Global routing usage, overflow          11.2%, 0                 10.5%, 0
Global routing wirelength               269,954 um               259,182 um
Detailed routing passes, violations     10,073, 1,218, 707,      10,133, 1,053, 694,
                                        7, 2, 2, 0               29, 1, 1, 0
Detailed routing time                   6,793 s, 10 threads      7,686 s, 8 threads
======================================  =======================  =======================

Detailed routing did not fall with the 3,600 fewer hold buffers: its first
pass left as many violations as run 20's, and it took about as long per
thread. The cause was not looked into.

The flow's own extraction of the routed top gave 8.4 ps of setup at SS but
0.9 ps of hold at FF, under the ECO stage's trigger of 5 ps, so the ECO
stage ran for the first time in the flow:

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup      8.4 ps  hold      8.9 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    254.2 ps  hold      0.9 ps
   [INFO FLW-0984] 116 cells added (116 buffers), 0 resized, 0 removed, 232 nets to route again.

The ECO stage's incremental routing left 1,266 violations after its first
pass, against 417 a third of the way through it, so it disturbed far more
than the 232 nets it had to route. It was still running an hour after it
began.

3 Sign-off of run 25 before its ECO stage
=========================================

Sign-off ran on a copy of run 25's routed database and GDS from before the
ECO stage, with the top's configuration changed only in the two paths of
its ``[files]`` table, and without ``--record``. The checks that had ended
when this record was written:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 604 s
   PASS  slack        42 of 42 items passed, 614 s
   FAIL  clocks       11 of 13 items passed, 981 s
         fail slew/func/TT: 76.79 ps (at most 60), u_rx_lane3.spine_word[9]$_DFF_P_/CLK; 10 of 6501 pins over
   FAIL  crossings    7 of 8 items passed, 234 s
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_master.ring_rsp_rdata[24] (ring_clk) to scan_out[1] (core_clk).
   PASS  ir           2 of 2 items passed, 1644 s
   PASS  bench        21 of 21 items passed, 1924 s

Lock, placement, grid, size, structure, design, equivalence, parasitics,
corners, LVS, power, exceptions, macros, constraints, SDC, routing, RTL
and coverage passed too.

==========================================  ==========================  ==========================
Figure                                      Run 25, before the ECO      Run 20
==========================================  ==========================  ==========================
Setup slack, worst of both modes, SS, FF    7.0 ps                      9.5 ps
Hold slack, worst of both modes, SS, FF     6.3 ps                      2.2 ps
Static IR drop, VSS and VDD                 0.97%, 0.67%                1.672%, 1.388%
Ports without a buffer (sign-off)           0                           122
Flat setup, func SS (own script)            8.4 ps                      -8.2 ps
Flat hold, func and shift FF (own script)   6.6 and 0.9 ps              0.7 ps
Flat core_clk skew, SS and FF (own script)  75.2 and 70.3 ps            114.6 and 74.0 ps
Flat core_clk insertion at SS (own script)  357.4 to 486.1 ps           334.5 to 500.0 ps
==========================================  ==========================  ==========================

The partitions' flops now arrive inside the range of the top's own
(428.5 to 461.0 ps against 410.9 to 486.1 ps at SS), so the top's own tree
sets the skew. The IR drop map is ``physalis_top_ir_run25.png``.

The clock slew miss is on one gated branch of the fourth receive lane: the
buffer ``clkbuf_3_0_0_u_rx_lane3.spine_clock`` stands at (216.5, 150.1)
um beside a dummy load, and its 9 flops at (176 to 183, 115 to 119) um,
about 70 um away. The crossing is the top's chain 1 ending on a ring
response register, which the restitch by clock leaf brought to the chain's
end. The crossing entry names it now, with its reason, and the crossings
check alone then passed on the same database:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 101 s

The tree stage's database shows the cause: all eight leaf buffers of the
gated branch ``u_rx_lane3.spine_clock`` stand beside its root, north of the
SRAMs at y 150 um, while the branch's flops lie along the spine in the SRAM
channels below. The next run needs the tree's buffers placed with the SRAMs
as obstructions, or its leaf buffers moved to their flops after the tree.

4 Not run
=========

The lane report on the same database passes every lane: receive spread at
most 3.1 ps at SS and 2.2 ps at FF, transmit outputs 4.5 to 14.2 ps ahead
of ``tx_clk`` at SS and 5.3 to 11.4 ps at FF. The area report passes
(channels 6.048 um, SLVT 9.1% of the top's 31,192 cells), and so does the
port buffer script.

The rest of that sign-off ended later, and its verdict reads:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 3705 s
   PASS  drc          3 of 3 items passed, 4742 s
   PASS  mutants      2 of 2 items passed, 4862 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for preeco_top: run once with --record, and commit it
   SIGNOFF FAIL preeco_top (not signed off): 27 passed; failed: crossings, clocks, record

The record check fails because the copy of the configuration carries a
name of its own, under which ``runs/signoff.csv`` has no row; the copy was
run without ``--record`` on purpose, so that the project's record keeps
only sign-off runs of its own configuration. Mutants: 28 of 30 and 19 of 20
caught (survivors: a partition's OOB generator done flag stuck at 1, an
inverted clock at one receive lane's clock gate, and a saturation flag of
a partition's error counter stuck at 0). Power on the sustained workload is
119.8 mW (TT).

The scan shift simulation on run 25's netlist before the ECO flushed all
ten chains (``make scan-shift LEVEL=physalis_top`` on that database): the
top's two chains of 3,243 flops and the partitions' eight of 2,110.

The ECO stage's incremental routing did not converge: its passes left
1,266, 1,019 and 2,282 violations over about two hours on 10 threads, and
it was stopped, so run 25 has no ECO result. Its detailed routing reroutes
far more than the 232 nets whose pins changed; the next attempt must
confine it to them.

5 Run 26: leaf buffers beside their flops, judged at the tree
=============================================================

Run 26 repeated run 25 to the tree with one more step ahead of the tree's
balance: a leaf buffer more than 20 um from the middle of its flops moves
there, with the tree's dummy loads on its net, and the detailed placement
of the shared steps legalizes it. Synthesis and placement came out as in
run 25. The step moved 12 leaves, six of them in the gated spine branch of
the fourth receive lane:

.. code-block:: text

   [INFO FLW-0974] Leaf clkbuf_3_0_0_u_rx_lane3.spine_clock: moved 70.9 um to the middle of its 9 flops.
   [INFO FLW-0975] Leaf buffers beside their flops: 12 moved.
   [INFO RSZ-0032] Inserted 4305 hold buffers.

Clock slew at TT with placement parasitics, read on the tree's database of
each run:

=========================================  ======================  ======================
Figure                                     Run 25                  Run 26
=========================================  ======================  ======================
Worst slew at a spine word flop            72.9 ps                 42.4 ps
Clock pins over 60 ps                      10                      1
Hold buffers at the tree                   4,289                   4,305
=========================================  ======================  ======================

The pin left over 60 ps in that estimate, ``u_tx_lane3.primitive_sent[2]``,
reads 68.9 ps in both runs: its leaf also carries an SRAM clock pin 40 um
away, and run 25's sign-off read it under the limit once routed. Run 26
stopped at the tree, so the step is judged there only.
