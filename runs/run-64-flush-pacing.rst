==========================================================================
Runs 64 to 67: flush pacing, partition core, top hold margin, make signoff
==========================================================================

A lane reset's flush could step the elastic buffer's read pointer on two
consecutive core cycles, which breaks the one-Gray-step rule of the
Specification, section 7, when ``rx_clkN`` runs slower than ``core_clk``.
The flush was paced, the partition's core was widened for its
utilization, and the top's hold margin was found to be the cause of its
hold buffers. Runs 64 to 66 built the partition and tried the top's tree,
and run 67 is ``make signoff`` of both levels from a clean checkout with an
empty build folder.

1 Flush pacing
==============

During a lane reset the reader finished the dword under way, whose last
character stepped the read pointer, and the flush then discarded one entry
in each following core cycle (``discard`` in
``physalis_elastic_buffer.sv``). With ``rx_clkN`` 2,500 ppm slower than
``core_clk``, which the elastic buffer is sized for, two ``core_clk``
edges fall inside one ``rx_clkN`` cycle once in about 400 cycles. Where a
flush met such a pair, the ``rx_clkN`` side sampled the pointer two Gray
steps apart and ``gray_step_read_pointer`` stopped the simulation. Every
value sampled was one that the pointer had held, so no data went wrong.

Commit ``be5abc3`` lets the flush discard only where the pointer did not
advance in the cycle before (one flop, ``advanced``). Any two steps are
then two core cycles apart, 1,666 ps, which is more than one ``rx_clkN``
cycle at any rate in the rated range.

The bench test ``slow_rx_reset`` (commit ``453bb68``, at the end of the
run ``resets``) links all four lanes at 12 Gb/s with ``rx_clkN`` at 0.8350825
ns, finds the ``core_clk`` edge pairs from the clock edges, and drops
``rx_rst_nN`` 5 and 6 cycles ahead of one, eight times a lane, stepping the
``rx_clkN`` phase by 2 ps before each reset so that the pair meets every
character of the dword. After each reset it checks the sync-lost and
sync-regained events, then primitives and a frame through the scoreboard,
and at the end each lane's counters, EVENTS and STATUS. On the elastic
buffer before ``be5abc3``:

.. code-block:: text

   101395259 lane 0 reset 0, 5 cycles ahead of an edge pair, held 8 cycles
   [101402000] %Error: physalis_elastic_buffer.sv:400: Assertion failed in
     physalis_top_tb.dut.u_phy0.u_rx.u_elastic_buffer.gray_step_read_pointer: 'assert' failed.

With ``be5abc3`` the bench passes at both levels (17 of 17 items at the
partition, 21 of 21 at the top). The test adds about 29 us of simulated
time and 4 to 10 s to the bench. Every port-level check also passed on the
old RTL, so only the assertion sees the fault; the gate simulations and
sign-off's mutants run without the assertions.

2 Partition utilization
=======================

Runs 62 and 63 routed the partition at 58.2% of its 5,918 um2 core. Commit
``83410f3`` moves the core's side edges 0.432 um out, to 2 sites from the
outline, which keeps the track phase: 1,196 sites by 344 rows, 5,998.6 um2.
The M5 strap offset grows by the same amount, so the supply pins that the
top joins stay where they were in the outline.

Run 64 built the partition in the working checkout at ``83410f3`` (8
threads, beside the bench runs of the new test): 23,079 routed cells and
3,451.1 um2 with taps, 57.5% of the new core, and no ECO needed (flow
extraction: setup 46.2 ps at SS, hold 6.2 ps at FF). The route took 1,735 s.

3 The top's hold buffers
========================

Runs 64 to 66 ran the top's tree on one placed top (run 64's, from the
working checkout), each in a checkout of its own, with a database written
before the top's own tree steps and one before its hold repair:

====  =============================================  ==========  ==============  ============
Run   Tree steps                                     Spread, ps  Hold endpoints  Hold buffers
====  =============================================  ==========  ==============  ============
64    as ``7845470`` (run 63's steps)                94.3        7,486           stopped
65    run 57's steps (``8d83116``)                   93.9        7,486           8,623
66    raised gates on buffers of their own           92.9        7,543           stopped
====  =============================================  ==========  ==============  ============

The spread is that of every ``core_clk`` sink at SS on placement
parasitics (own flops, SRAM clock pins and each partition's latest flop,
the stage's FLW-0997 line; run 65's is its own flops', read by a probe),
and the hold endpoints and buffers are the repair's at the 25 ps margin.
Runs 64 and 66 were stopped in that repair once the cause below was
found. The tree
builder's own result, before the top's steps, spread the own flops from
397.8 to 517.2 ps (the gated intake flops of transmit lane 0 early, free
flops on three leaves late), after 38 of its own delay buffers.

On this placement the late-gate step moved 33 levels (run 62: 137) and its
second pass none, so run 63's steps and run 57's gave the same spread. Run
66 hangs each raised gate on a buffer at the place of the buffer that it
passes, so that the net above gains one pin and not the wire to the gate.
It gained 1.4 ps, and lost where one level sufficed, and was not kept.

The hold endpoints were read on run 65's database before the repair, at
25 ps (all scenes of the flow's single mode):

.. code-block:: text

   scan_clk:flop:SI      5686 worst -69.1
   core_clk:flop:SI      5599 worst -19.5
   scan_clk:flop:SE      1343 worst -93.4
   core_clk:flop:D       1289 worst -51.5
   core_clk:sram          446 worst -31.3

A scan hop between two flops of one leaf reads about 16 ps at FF:

.. code-block:: text

     29.6  u_tx_lane2.gen_descriptor[0].entry_end[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      8.0  clock uncertainty
      5.8  library hold time

so the 25 ps margin of ``d3f1dbc`` buffered nearly every hop. Run 57's 501
buffers were the exception: runs 51, 54, 56, 62 and 63 took 7,623 to
10,408. The repair alone, run on run 64's database before its repair:

=============  =============  ==============
Hold margin    Endpoints      Hold buffers
=============  =============  ==============
12 ps          2,042          2,274
15 ps          2,395          2,674
=============  =============  ==============

Commit ``1c2c385`` repairs hold at the top to 10 ps after the tree and at
global routing. The routed top read hold at FF up to 14 ps below the global
routing estimate in runs 48 and 50, so the routed top can fall under zero.

4 Hold swaps in the ECO stage
=============================

In runs 62 and 63 the top's ECO stage added one buffer for a -6.1 ps hold
miss at FF and its whole-top reroute then stalled on DRT-1231. Commit
``7845470`` mends hold misses first by slower cells on the failing paths,
one threshold voltage a step, each kept only where its setup slack stays
above the level's setup margin. Like the setup swaps, these keep every
wire, and where they close the level it is written with its routing as it
stands. ``1c2c385`` has them aim at the ECO's hold margin. A trial on run
64's routed partition with a trigger of 10 ps swapped one buffer from LVT
to RVT and read hold at FF 8.3 ps against 6.2 ps; its first version
stopped with a segmentation fault in ``sta::Path::vertex``, reading paths
after a swap, and now names the drivers first.

5 Run 67
========

Run 67 is ``make signoff`` of ``1c2c385`` from a clean checkout with an
empty build folder, started at 02:59 on 15 cores. Local CI ran beside its
partition from another clean clone of the same commit with an empty HOME
and ended "ci: every step passed" in about 27 minutes.

The partition's flow took 52 minutes (route 1,721 s), equalled run 64's
flow figures and needed no ECO:

.. code-block:: text

   SIGNOFF PASS physalis_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its setup is 7.5 ps (``tx_data[7]``, output, SS) and its hold 3.5 ps
(``tx_rate[1]``, output, SS), with 22,749 cells at synthesis, coverage of
98.2% of lines and 98.5% of branches, mutants 100% (control 95%) and 0.221%
of static IR drop. Its scan shift (two chains of 2,148 flops) and both
reset simulations passed.

The top's stages:

===============================================  =================  ==================
Top, flow step                                   Run 63             Run 67
===============================================  =================  ==================
Tree                                             2,805 s            2,195 s
Hold buffers at the tree                         10,408             1,927
Hold buffers at global routing                   48                 259
Global routing overflow                          0                  0
Detailed routing, 10 threads                     3,195 s            5,663 s
Flow's extraction: setup at SS, hold at SS, FF   2.7, 26.8, -6.1    29.0, 3.1, 4.2
===============================================  =================  ==================

The tree stage repeated run 64's tree to the last step (the spread of 94.3
ps at FLW-0997), so the hold margin alone changed it. Detailed routing took
8,057 violations after its first pass and 681 and 299 after the next two,
and reached 0; why its first passes were slower than run 63's was not read.

The ECO stage found no hold under zero and setup well above its margin, but
one clock pin over its slew trigger:

.. code-block:: text

   before (flow extraction)     slow  setup     29.0 ps  hold      3.1 ps
   before (flow extraction)     fast  setup    243.6 ps  hold      4.2 ps
   Clock pin u_rx_lane2.gen_flow[0].u_clock_gate_count.u_icg/CLK: 129.7 ps at SS,
     driver delaybuf_2_core_clk from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL.
   after threshold swaps        fast  setup    243.6 ps  hold      4.2 ps
   2 cells added (2 buffers), 0 resized, 0 removed, 4 nets to route again.

The gate is one that the late-gate step raised onto a tree buffer's net,
which it had loaded with the other gates moved there (24 loads and 51.6 fF
on run 65's database before its repair). The swap left the level open, so
the stage went on to its hold repair to 5 ps, which buffered two SRAM
address pins at 4.2 ps (the hold swaps found no cell to slow there), and
to its detailed route of the whole top. That route began as in runs 62 and
63, with violations where the ECO changed nothing (364 at 30% of its first
pass), and it was stopped by hand 10 minutes in, at 06:46: a route of the
whole top takes as long as run 67's own, 94 minutes, and the runs before
never converged. ``make signoff`` went on with the routed top before the
ECO.

6 Sign-off of run 67
====================

.. code-block:: text

   SIGNOFF PASS physalis_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS physalis_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off ran on its routed database before the ECO stage. Its
setup is 9.7 ps at SS on the lane output ``tx_data3[7]`` (29.0 ps on
``u_rx_lane0.flow_read[1]`` to a clock gate's enable inside the top), its
hold 3.1 ps at SS (``u_tx_lane2.write_pointer[8]`` to a transmit descriptor
entry) and 4.4 ps at FF in both modes on a scan hop, and its slowest clock
pin 39.3 ps at TT. The raised gate of section 5 passes the clock slew check
at TT.

Every one of the project's scripts passed:

=====================================  ==========================================  =======
Measurement                            Run 67                                      Verdict
=====================================  ==========================================  =======
Flat timing, func                      setup 23.7 ps (SS), 30.5 ps (FF); hold      pass
                                       3.1 ps (SS), 4.4 ps (FF)
Flat timing, shift                     setup 573.2 ps (SS); hold 5.9 ps (SS),      pass
                                       4.4 ps (FF)
core_clk, flat, SS                     357.1 to 506.7 ps, skew 98.7 ps             pass
core_clk, flat, FF                     210.2 to 313.5 ps, skew 74.5 ps             pass
core_clk, partition, SS                235.3 ps, skew 23.6 ps                      pass
rx_clk and tx_clk, flat, SS            rx 118.4 ps, 4.2 ps; tx 99.3 ps, 3.0 ps     pass
Receive spread per lane                at most 1.1 ps                              pass
Transmit outputs against tx_clk        -11.1 to -4.9 ps                            pass
Partition utilization                  57.5% of 5,998.6 um2                        pass
SLVT share                             partition 15.2%, top 13.6%                  pass
Static IR drop                         partition 0.221%, top 0.970%, sum 1.191%    pass
Port buffers                           every port                                  pass
=====================================  ==========================================  =======

Scan shift (2 chains of 2,148 flops at the partition, 10 chains at the
top) and both reset simulations passed. ``make signoff`` ended with
"signoff: see the failures above", the stopped ECO stage being its one
failure.

Against run 63 and the targets:

=============================================  ==============  ==============  ===========
Figure                                         Run 63          Run 67          Target
=============================================  ==============  ==============  ===========
Partition utilization                          58.2%           57.5%           58%
Flat core_clk skew, SS and FF                  140.5, 90.9 ps  98.7, 74.5 ps   100 ps
Hold buffers at the top, tree and routing      10,456          2,186           2,400
Flow's setup at SS before the ECO stage        2.7 ps          29.0 ps         10 ps
Top sign-off setup                             2.7 ps          9.7 ps          8.2, 10 ps
Flat shift-mode hold at FF                     8.3 ps          4.4 ps          5 ps
Top detailed routing, 10 threads               3,195 s         5,663 s         1 h
=============================================  ==============  ==============  ===========

7 Not done
==========

- The ECO stage's whole-top reroute is not mended, so ``make signoff``
  does not end by itself when the stage buffers anything; run 67's was
  stopped by hand.
- The flat shift-mode hold at FF (4.4 ps against release 1.2's 5 ps), the
  top's sign-off setup against release 1.2's 10 ps (9.7 ps) and its
  detailed routing time (5,663 s) are missed, each a row of
  ``signoff/pending``.
- ``make handoff`` was not run on run 67, since the run is not signed off.
- The routed top's picture (``runs/physalis_top_routed.png``) is run 67's, before its ECO stage, drawn after the run.
