==============================================================
Run 29: the top's hold buffers, setup and routing at the tree
==============================================================

Release 1.1 (run 28) signed off the top with 4,840 hold buffers, a setup
margin that its ECO stage bought with twelve threshold-voltage swaps, and
two hours of detailed routing. Run 29 read the causes from run 28's own
databases and judged each fix at the tree and at global routing, on run
28's placement (its ``3_place.odb``), before any full detailed routing.
Trials 29a to 29c are ORFS runs of the tree and global-routing steps in
folders of their own, on 4 threads; 29c adds one detailed routing pass on
6 threads.

1 Hold before repair
====================

Run 28's tree database with its 4,305 hold buffers taken out again
(``remove_buffers`` on every ``hold*`` cell, placement parasitics, both
corners) reproduces the flow's own start: worst hold -135.9 ps and 1,403
endpoints in the repair's log, -28.8 ns of hold TNS. By the endpoint's pin
and the path's start, the endpoints with negative hold slack at either
corner were:

===================  =========  ==========  =========================================
Sink                 Endpoints  TNS (ns)    Paths
===================  =========  ==========  =========================================
SRAM pin             465        -17.8       wrapper flops into the SRAMs' 50 ps hold
Data input           312        -9.2        ring flops into core flops under
                                            scan_clk (capture), port and partition
                                            inputs, slow leaves
Scan input           41         -0.6        chain steps across branches, chain heads
Other                37         -1.5        ring outputs in shift
Total                855        -29.1
===================  =========  ==========  =========================================

The paths behind them:

- SRAM inputs: the SRAM model holds 50 ps after the clock at every corner,
  and the flow adds 18 ps of hold uncertainty at the SRAM clock pins. Each
  SRAM clock pin hung on the leaf net of the flop nearest to it, in run 28
  288 ps at FF, while its write-data flops (``u_tx_lane0.buffer_write_data``,
  on a gated branch) arrived at 239 ps: -52.5 ps on ``u_txbuf0.u_ram/wd_in[4]``.
  The same path kept 596 ps of setup at SS.
- The flow's constraints leave scan_en free, so scan_clk reached every flop
  and timed each scan flop's D input as a capture path. No mode has that
  relation: scan_clk is the shift clock alone, and in shift each scan flop
  takes SI. Ring flops launched into core flops there 180 ps early, since
  the ring tree was that much shorter than the core tree (``-77.6 ps`` on
  ``u_top_registers.entry_data``).
- Port inputs: ``pe_tx_data`` into ``u_tx_input.input_data`` at 37 ps after
  the mean arrival that its budget counts from (-31.8 ps).
- Leaves: run 28's leaf buffers drove up to 14 flops and 33 fF, with 47 to
  94 ps of delay (``clkbuf_leaf_171``: 87.8 ps at FF), from the tree
  builder's clusters of 20 sinks within 50 um.

2 Setup before the ECO
======================

Run 28's routed top before its ECO stage read -20.1 ps at SS on
``u_rx_lane3.descriptor_read[0]`` to ``u_rx_lane3.spine_word[9]``. The
launch flop sat on ``clkbuf_leaf_118``, the leaf net that also carried
``u_rxbuf3.u_ram/clk``: 89.4 ps of leaf delay at SS, 11 loads and 33.5 fF,
so the pointer launched about 50 ps late. Its output then drives 104 mux
selects through two buffers (40 and 64 loads). The other near paths end at
clock gate enables of the receive lanes (``flow_read``, ``flow_write`` and
``descriptor_read`` into ``gen_flow[*].u_clock_gate``,
``gen_flow[*].u_clock_gate_count`` and ``u_clock_gate_spine``): about 600 ps
of logic against a gate clock pin some 100 ps ahead of its flops, and an
ICG enable setup of 68 to 78 ps.

3 Trials
========

29a: the SRAM clock pins join tree nets ahead of their launch flops; scan
flops' D inputs untimed under scan_clk in the flow's constraints; the ring
tree gets a buffer chain behind its test clock mux to the core flops' mean
scan_clk arrival; clusters of 12 sinks within 25 um.

29b: 29a, and the balance buffers legalized before the chains are
restitched, the chains ordered by arrival at FF, the partitions' scan_clk
pins balanced to the top flops' mean scan_clk arrival, and the rx lanes'
launch flops of paths with under 40 ps at SS a tree stage higher (12 flops:
``descriptor_read``, ``flow_read``, ``flow_write`` of the four lanes and
``u_tx_input.spine_lane[0]``).

29c: 29b's tree with global-routing adjustments of 0.60 on M2, 0.50 on M3
and 0.15 above.

The SRAM step of 29a and 29b took each SRAM's latest tree net that met its
target; in 29b ``u_rxbuf1.u_ram`` landed 38 ps ahead of its launch flops at
FF and its ``ce_in`` read -37.2 ps at SS on global routing before repair.
The release build (run 30) therefore guards the SRAM inputs' setup (60 ps
at SS on placement parasitics) and sets the top's setup repair margin to
15 ps.

Hold buffers by the class of the pins that each chain of them ends on
(``scripts/clock_report/hold_buffers.tcl``; a buffer that serves a flop's
D and its chain successor's SI counts as a scan input):

==========================  =======  =======  =======
Figure                      Run 28   29a      29b
==========================  =======  =======  =======
Scan input, at the tree     453      457      452
Data input, at the tree     1,522    554      504
SRAM pin, at the tree       1,640    153      73
Other, at the tree          690      49       120
Total at the tree           4,305    1,213    1,149
At global routing           535      34       110
Endpoints short, before     855      279      263
repair (either corner)
Hold TNS before repair      -29.1    -5.0     -5.2
(ns)
==========================  =======  =======  =======

29c inserted 86 hold buffers at global routing. In 29b the repair's log
counts 891 hold buffers at the tree where the database holds 1,149 cells
named ``hold*``; the table gives the database's count.

Setup and congestion at global routing, SS, the flow's own estimate:

==================================  ===========  ==========  ===========  ===========
Figure                              Run 28       29a         29b          29c
==================================  ===========  ==========  ===========  ===========
Worst setup before repair (ps)      -33.3        -26.4       -37.2        -34.4
Worst setup after repair (ps)       +0.0         +0.3        +0.6         +0.5
Usage, overflow                     11.25%, 0    10.93%, 0   -            -, 0
M2 / M3 / M4 / M5 usage             -            19.1 /      -            25.3 / 27.3 /
                                                 21.5 /                   18.4 / 7.1%
                                                 14.3 /
                                                 3.9%
==================================  ===========  ==========  ===========  ===========

In 29c M2 and M3 have less capacity, so their usage reads higher with
fewer tracks used; ``-`` marks a figure that was not read.

4 Detailed routing
==================

Run 28's first detailed routing pass, repeated on a copy of its
global-routed database with the flow's own ``detailed_route`` call (6
threads, a shared machine), gave the same 9,609 violations and took 6:47 of
pin access and 51:38 of routing. By place:

===================================  ==========  ====================  ===========
Region                               Violations  Cell area / row area  Pins / um2
===================================  ==========  ====================  ===========
North band                           4,697       0.49                  11.6
Lane channels between the SRAMs      4,127       0.63                  13.6
Band between partitions and SRAMs    590         0.44                  8.2
Over the partitions (M6, V6, M7)     85          -                     -
Over the SRAMs                       68          -                     -
SRAM pin side (3 um)                 23          -                     -
South port buffer band               3           0.04                  -
===================================  ==========  ====================  ===========

92% of the violations lie in the top's own rows and 80% on M2 and M3;
per 2.28 um tile they rise with the local M2 and M3 track demand (4.1 at
20% to 13.4 at 80% of the tracks) and the pin density, while M4 held 14% and
M5 4% of their capacity. The hold buffers' own strip beside the SRAM pins
showed fewer violations than the channels' middle. 58% of the M2 and 45% of
the M3 violations sit within 0.15 um of the first pass's worker edges. The
top's first pass takes about 4.5 times the partition's CPU time for 1.5
times its nets; that ratio is not explained by these figures.

The global-routing adjustments of 29c are the fix that these figures
justify. On run 28's database they moved M2 demand from 100k to 61k and M3
from 141k to 114k tracks, with no overflow.

29c's first pass, with the same call and thread count on its own
global-routed database (29b's tree, the adjustments):

====================================  =================  =================
Figure, first pass, 6 threads         Run 28's database  29c
====================================  =================  =================
Routing time (pin access apart)       51:38              42:31
CPU time                              4:50               4:06
Violations                            9,609              7,282
M2: EOL keep-out, recheck, shorts     2,493, 1,968, 953  1,740, 1,572, 425
M3: recheck, spacing                  1,194, 513         1,077, 341
M4: spacing, recheck, shorts          -                  229, 281, 148
Wire on M2, M3, M4, M5 (um)           -                  33,820, 69,215,
                                                         57,286, 22,702
====================================  =================  =================

The pass takes a sixth less time and leaves a quarter fewer violations,
most of the drop on M2; both machines' loads differed, so the times are
approximate.
