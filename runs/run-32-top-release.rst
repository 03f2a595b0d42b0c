=========================================================================
Runs 32 to 35: the top's constraint read, SRAM clock buffers, release 1.2
=========================================================================

1 The flow constraints' read time
=================================

Run 31's ECO stage spent about 25 minutes in reading the top's flow
constraints (``6_final.sdc``), where run 28's whole ECO stage took 302 s.
A session of its own on run 31's routed top read the same constraints
twice, with the one false path that commit ``1bfbc10`` had added (the
scan data path, ``scan_clk`` to the D inputs of the 6,400 scan flops)
first at its place ahead of the scan controls, then moved to the end of
the file:

======================================  ==============================
Order                                   Constraint read
======================================  ==============================
False path ahead of the scan controls   not finished after 9.9 minutes
False path last                         87 s
======================================  ==============================

Each later command that asks for the mean clock arrival of the scan flops
updated timing again over the false path's 6,400 endpoints. Commit
``701a6b6`` reads the false path last. The tree step's time follows:
943 s in trial 32 and 1,082 s in run 33, against 2,067 s in run 30.

2 The scan inputs' hold in the flow
===================================

Run 31's ECO stage read hold at -3.5 ps at SS on ``scan_in[1]`` into the
SI of ``u_rx_lane3.gen_descriptor[2].entry_dword[30]``. Global routing's
estimate had put 29.8 fF and 123 ps of slew on the input's wire, where
the extraction of the routed wire gave 20.6 fF and 88 ps, and the estimate
read that path's hold 22.5 ps better than the extraction did, so hold
repair at global routing had left it alone. Commit ``701a6b6`` sets the
scan inputs' minimum input delay in the flow 25 ps before the mean scan
clock arrival, so that the flow's hold repair keeps that much more on
these paths. Sign-off's port budget for them is unchanged (zero).

3 The SRAMs' setup guard
========================

Run 31's SRAM step kept 60 ps of setup at SS on each SRAM's inputs and
read data. The repair that follows needs far less: the receive SRAMs'
inputs kept 64 to 157 ps after repair, and three receive SRAMs stayed on
their nearest flop's leaf, 70 to 120 ps after their launch flops at FF,
with 476 hold buffers on SRAM pins and leaf nets of 74 and 76 ps slew at
SS. Commit ``06b408c`` lowers the guard to 25 ps.

4 Trial 32: the top of ``3a03d3d`` to global routing
===================================================

Trial 32 built the top of the code of commit ``3a03d3d`` from its tree on
run 30's partition, to global routing (tree 943 s, global routing 580 s on
10 threads). The SRAM step placed the receive SRAMs' clock pins (arrival
at FF against the earliest launch flop's, and the input setup that the
step kept at SS):

==========  ==================  ==================  ==================
SRAM        Clock pin, FF (ps)  Launch flop (ps)    Input setup (ps)
==========  ==================  ==================  ==================
u_rxbuf0    334.4               233.4               63.6
u_rxbuf1    258.4               226.0               42.7
u_rxbuf2    303.4               228.5               74.5
u_rxbuf3    335.9               230.4               31.1
==========  ==================  ==================  ==================

``u_rxbuf1`` moved 32 ps nearer its launch flop; the others stayed about
as late as in run 31, since their nearest nets earlier than the chosen
one would cost the 25 ps. The transmit SRAMs stayed 189 to 224 ps at FF,
ahead of their launch flops at 243 to 247 ps.

At global routing, setup read -42.8 ps before repair and +15.1 ps after
it; hold repair mended 142 endpoints with 154 buffers and ended at
+10.05 ps against its 10 ps margin. Routing used 11.81% of the resources
without overflow. Hold buffers by class (``hold_buffers.tcl``) at global
routing: scan input 486, data input 974, SRAM pin 421, other 476, total
2,357, against run 31's 2,370 (485, 997, 476, 412).

5 Cell padding: trial 32p
========================

A third attempt at the detailed routing time spreads the top's cells at
placement. With one site of padding at both global and detail placement,
detail placement stopped with DPL-0033: the padding check fails on twelve
of the fixed lane port buffers (``port_buffer_rx_data*_7``,
``rx_valid*``, ``tx_data*_7``), which stand side by side in their
band. With one site at global placement only (trial 32p, on commit
``1bfbc10`` with the constraint order of ``701a6b6``, from run 31's
placement), global placement took 5:50, the tree 13:34 and global routing
9:34; setup read +15.2 ps and hold +10.08 ps after repair, routing used
11.98% (M2 25.49%, M3 27.01%) without overflow, and the hold buffers
numbered 2,129 (scan 464, data 867, SRAM 693, other 105). Trial 32p was
stopped before its detailed routing pass, to keep the cores for run 33.

6 Run 33: make signoff of ``3a03d3d``, stopped
=============================================

Run 33 was ``make signoff`` of commit ``3a03d3d`` from a fresh clone with
an empty build folder, started at 07:55 on 15 cores. The partition's stages
took synth 69 s, floorplan 123, gplace 198, place 93, cts 168, groute 199,
route 1,577, final 144, eco 50 and views 81 on 8 threads; the top's synth
71 s, floorplan 144, gplace 349, place 77, cts 1,082 and groute 526 on 10
threads, with 2,203 hold buffers at the tree (scan 460, data 896, SRAM
413, other 434). Its detailed routing had reached 70% of its first pass
with 2,978 violations after 15:20 when the session ended and stopped it.
No figure of run 33 after that exists.


7 Run 34: make signoff of ``3a03d3d``
===================================

Run 34 was ``make signoff`` of commit ``3a03d3d`` again, from a fresh clone
with an empty build folder, started at 14:11 on a new machine of the same
kind (15 cores, 48 GB). The partition's stages repeated run 33's results
(and run 28's: SIGNOFF PASS with 27 checks, 14.842 mW), but took synth
30 s, floorplan 60, gplace 97, place 35, cts 78, groute 100, route 649,
final 63, eco 29 and views 50 on 8 threads: this machine routed the same
partition in 649 s where run 33's took 1,577 s, so times from run 34 on
are not comparable with earlier runs' times. The top's stages took synth
31 s, floorplan 60, gplace 153, place 36, cts 363, groute 194 and route
2,005 s on 10 threads. The top's tree and global routing repeated trial
32 figure for figure (the same SRAM nets and arrivals, 142 hold endpoints
and 154 buffers at global routing, 2,357 hold buffers).

Detailed routing of the top, 10 threads (``5_2_route.log``):

=====  =======  ==========  ===========
Pass   Time     Violations  CPU time
=====  =======  ==========  ===========
0      9:17     7,326       1:26:25
1      13:18    713         2:04:36
2      5:34     372         0:46:56
3      2:50     7           0:20:14
4 to 6 0:42     0           0:03:40
Stage  33:25                4:41:54
=====  =======  ==========  ===========

The first pass's violations lie where run 28's did: on M2, 1,780 recheck,
1,755 end-of-line keep-out, 447 shorts, 233 end-of-line and 160 spacing;
on M3, 1,063 recheck, 365 spacing and 143 end-of-line keep-out. Wire:
211,970 um, 240 um of it on M7.

The routed top on the flow's extraction, before the ECO stage: setup
22.7 ps at SS and 260.3 ps at FF, hold 5.2 ps at SS and -3.5 ps at FF.
The ECO stage swapped two clock drivers to SLVT for clock pins over its
68 ps at SS:

.. code-block:: text

   [INFO FLW-0990] Clock pin u_rx_lane0.descriptor_read[0]$_SDFFE_PN0P_/CLK: 131.7 ps at SS, driver clkbuf_4_4__f_core_clock_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL.
   [INFO FLW-0990] Clock pin u_rx_lane2.flow_read[0]$_SDFFE_PN0P_/CLK: 76.2 ps at SS, driver clkbuf_leaf_81_core_clock_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL.
   [INFO FLW-0984] 105 cells added (105 buffers), 0 resized, 0 removed, 210 nets to route again.

The 131.7 ps pin sits on ``clknet_4_4__leaf_core_clock_regs``, a net a
tree stage above the leaves, which carried four early launch flops, eleven
leaf buffers and ``u_rxbuf0.u_ram/clk``. A session of its own on run 34's
tree database (``4_cts.odb``, placement parasitics) read the clock slew at
the SRAM pins and the worst flop clock pins:

==========  ======================================  ==========
SRAM        Net                                     Slew, SS
==========  ======================================  ==========
u_rxbuf0    clknet_4_4__leaf_core_clock_regs        139.9 ps
u_rxbuf1    clknet_2_0_0_core_clock_regs            58.5 ps
u_rxbuf2    clknet_4_14__leaf_core_clock_regs       128.6 ps
u_rxbuf3    clknet_leaf_81_core_clock_regs          119.8 ps
u_txbuf0    delaynet_16_core_clk                    103.3 ps
u_txbuf1    clknet_0_core_clock_regs                79.2 ps
u_txbuf2    clknet_leaf_37_core_clock               65.3 ps
u_txbuf3    clknet_leaf_35_core_clock               70.9 ps
==========  ======================================  ==========

and 120.9 to 146.2 ps at the four early launch flops of
``clknet_4_4__leaf_core_clock_regs``. An SRAM's clock pin loads 25 fF in
its timing model, as much as some forty flops, and the SRAM step of
commits ``9c239b4`` to ``06b408c`` hung it straight on tree nets whose
drivers stand up to 60 um away (``u_rxbuf0`` at the die's west edge, on a
net driven from 64 um east and 44 um north). The stub's wire delay also
set the late SRAM arrivals of runs 31 and 34 (``u_rxbuf0`` 334.4 ps at FF
against its launch flop's 233.4). Sign-off holds clock-pin slew to 60 ps
at TT, and the ECO stage's slew check reads flop clock pins only. This is
a fault of the SRAM step since run 31, which no earlier run reached
sign-off with.

Hold buffers at run 34's global routing, read by where their chains end
(a session of its own on ``5_1_grt.odb``): 814 on flop D inputs, 443 on
scan inputs, 79 on transmit SRAM read data ahead of ``OA21x2`` gates
(the transmit SRAMs then clocked 20 to 58 ps ahead of their launch flops
at FF), about 180 ahead of other gates' inputs, and the rest on SRAM
inputs.

The ECO stage's detailed routing of the 105 hold buffers stopped with
DRT-1231 on two nets (``u_tx_lane0.primitive_pushed[0]`` and
``u_rx_lane1.write_pointer[4]``), which lost their wires and were routed
again. Run 34 was stopped at 16:22 in that second routing, once commit
``cae9e39`` had been built from a clean checkout (run 35), to keep memory
and cores for run 35. The top of ``3a03d3d`` was not signed off; its
partition was (SIGNOFF PASS, 27 checks).

8 Cell padding: trial 34p
=========================

Trial 34p repeated the padding of trial 32p on run 34's placement (its
``3_2_place_iop.odb``, commit ``3a03d3d``): one site at global placement,
none at detail placement, then the tree and global routing, on 3 threads
beside run 34. At the tree, hold repair started from 978 endpoints, worst
-105.7 ps and -6.1 ns in all (run 34: 1,055, -143.5 ps, -10.1 ns); at
global routing, setup +15.9 ps and hold +10.01 ps after repair, 11.88%
usage (M2 25.22%, M3 26.90%) without overflow, and 1,367 hold buffers
(scan 452, data 673, SRAM 204, other 38). Its SRAM pins read 60 to 120 ps
of clock slew at SS, the same fault as run 34's.

Its first detailed routing pass, on 4 threads beside run 34's ECO, left
7,134 violations in 1:28:47 of CPU time, against run 34's 7,326 in
1:26:25, with the same mix (M2: 1,848 end-of-line keep-out, 1,691
recheck, 422 shorts). Padding spreads the cells and leaves the router's
work as it was, so the first pass's cost is not local cell density. It
is not in the flow: its fewer hold buffers came with a different tree,
and trial 32p's padding had saved 241 (2,129 against 2,370), so the gain
is not traced to the padding.

9 Trials 35 to 39: SRAM clock buffers
=====================================

Commit ``cae9e39`` gives each SRAM clock pin a buffer of its own
(``BUFx12_ASAP7_75t_L``, on the row nearest to the pin), so that only the
buffer's input joins the tree net that the SRAM step chooses. Each trial
ran the top's tree and global routing from run 34's placement on 3 or 4
threads, beside run 34; trials 35, 36 and 38 were stopped once their SRAM
step had been read, for the next change.

- Trials 35 and 36: with the buffer, every SRAM pin read 28 to 34 ps of
  slew at SS. Without the stub's wire delay, the latest candidate net for
  ``u_rxbuf0`` (225.3 ps at FF, against its launch flop's 233.4) left its
  inputs 43.8 ps short at SS. The step therefore adds delay stages
  (``BUFx4_ASAP7_75t_L``) ahead of the SRAM's buffer where the latest net
  leaves the inputs short and the read data keep the guard.
- Trial 37 logged each round (FLW-0938): ``u_rxbuf0`` moved to a net that
  gave its inputs 96.7 ps of setup but read 74.0 ps of slew at its own
  flops, and the step then kept no net. Nets whose own clock pins read
  within 5 ps of the 55 ps limit before the SRAM joins are no longer
  candidates.
- Trial 39 adds the early launch flops' slew check: a flop moved a tree
  stage up whose clock slew at SS exceeds 55 ps goes back to its leaf.
  Six of the thirteen went back (63.3 to 69.3 ps a stage up).

Trial 39's SRAM step:

==========  =======================================  ======  =================  ===========  ==========
SRAM        Net                                      Stages  Clock, FF (launch)  Setup, SS   Slew, SS
==========  =======================================  ======  =================  ===========  ==========
u_rxbuf0    delaynet_13_core_clk                     0       240.5 (241.3)      32.0 ps     28.3 ps
u_rxbuf1    clknet_1_0_0_core_clock_regs             0       214.3 (226.0)      26.2 ps     28.3 ps
u_rxbuf2    clknet_3_6_0_core_clock_regs             0       257.7 (228.5)      39.1 ps     28.3 ps
u_rxbuf3    clknet_leaf_93_core_clock_regs           1       327.0 (230.4)      43.3 ps     28.2 ps
u_txbuf0    delaynet_16_core_clk                     0       212.0 (247.3)      140.0 ps    28.5 ps
u_txbuf1    delaynet_16_core_clk                     0       208.9 (245.7)      152.7 ps    28.5 ps
u_txbuf2    clknet_leaf_37_core_clock                0       197.8 (243.3)      120.5 ps    28.4 ps
u_txbuf3    delaynet_3_core_clk                      0       222.8 (247.3)      118.6 ps    28.8 ps
==========  =======================================  ======  =================  ===========  ==========

At global routing, setup read -23.8 ps before repair (run 34: -42.8) and
+15.0 ps after it, hold repair mended 157 endpoints and ended at
+10.02 ps, and routing used 11.68% of the resources without overflow.
Hold buffers by class on ``5_1_grt.odb``:

===================  ==================  ==================  ==================
Class                Run 28 (final)      Run 34              Trial 39
===================  ==================  ==================  ==================
Scan input           479                 486                 441
Data input           1,911               974                 699
SRAM pin             1,678               421                 231
Other                772                 476                 38
Total                4,840               2,357               1,409
===================  ==================  ==================  ==================

The SRAM clocks now follow the tree nets' own arrivals, without the
stubs' 50 to 100 ps of wire delay, so the transmit SRAMs no longer launch
their read data early into the gates behind them (79 hold buffers in run
34), and the receive SRAMs' inputs need fewer buffers. Commit ``cae9e39``
is the code of trial 39, with one comment changed.

10 Run 35: make signoff of ``cae9e39``
======================================

Run 35 was ``make signoff`` of commit ``cae9e39`` from a fresh clone with
an empty build folder, started at 15:59. The partition signed off as in
run 34 (SIGNOFF PASS, 27 checks). The top's tree and global routing
repeated trial 39 figure for figure; the top's stages took synth 30 s,
floorplan 62, gplace 168, place 37, cts 281, groute 172, route 2,053,
final 104 and eco 154 on 10 threads.

Detailed routing, 10 threads: the first pass left 7,634 violations in
9:06 (M2: 1,908 end-of-line keep-out, 1,700 recheck, 444 shorts), then
850 (13:16), 320 (6:53), 1 (3:03) and 0; 34:00 for the stage, CPU time
4:46:08, 209,908 um of wire.

The routed top on the flow's extraction read setup 2.1 ps at SS and hold
2.4 ps at FF before the ECO stage. The worst setup path runs from
``u_rx_lane3.spine_valid`` into ``u_rx_merge.merge_word[34]``: global
routing's estimate had left it at the repair's 15 ps, and on the routed
wires ``_23730_`` (``AOI21x1``) drives 15.3 fF with 244 ps of slew at SS.
The ECO stage swapped seven cells of that path and one clock driver to
SLVT, read 30.9 ps of setup at SS, and left the routing as it stood.

Sign-off of the top (``signoff run``, 8 jobs) ended SIGNOFF FAIL:

- ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and
  ``gatesim`` could not read the netlist (Yosys: cannot add cell
  ``u_rxbuf3_u_ram_clock_stage_0`` because a signal with the same name
  exists), and ``parasitics`` found that net without parasitics: the SRAM
  step named a delay stage's cell and its output net alike. The top's scan
  shift simulation stopped on the same name. Fixed in commit ``8b5eec8``.
- ``slack``: hold -4.2 ps in mode shift at FF, ``ring_cmd_wdata[0]`` to
  ``u_ring_master.launch_data[0]``, 44 of 14,279 endpoints. The flow's
  constraints give the functional inputs a shift relation so that the
  flow repairs their hold, and the later false path from ``scan_clk`` to
  every scan flop's D input undid it; the ring flops sit 43 ps after the
  mean ``scan_clk`` arrival at FF. Fixed in commit ``afef3c8``, which
  keeps the 207 D pins that functional inputs reach timed (read on run
  35's routed top in 41 s, where the flow then sees that path at
  -10.6 ps at FF).

Its other figures: setup 7.0 ps (mode func at SS, ``u_phy0`` to
``tx_data0[4]``, a transmit lane output against ``tx_clk0``), clock slew
57.2 ps at TT (``u_rx_lane2.flow_write[1]``, an early launch flop on
``clknet_4_12__leaf_core_clock_regs``; a session of its own on sign-off's
TT parasitics read ``u_rx_lane2.flow_read[2]`` on the same net at 55.4 ps,
and the partition pin ``u_phy0/core_clk`` at 58.9 ps), clocks, DRC, LVS,
routing, bench, coverage and mutants passing. Run 35 was the base for the
two fixes, and run 36 (``8b5eec8``) was stopped in its partition's flow
for the second.

11 Run 37: make signoff of ``afef3c8``
======================================

Run 37 was ``make signoff`` of commit ``afef3c8`` from a fresh clone with
an empty build folder, started at 17:57 and ended at 19:41 with
"signoff: see the failures above". The partition: SIGNOFF PASS (27
checks), 14.842 mW, setup 9.2 ps and hold 3.2 ps, as in run 28; its scan
shift (2 chains of 2,110 flops) and both reset simulations pass.

The top's stages: synth 32 s, floorplan 62, gplace about 160, place 36,
cts 284, groute 178, route 2,139 (detailed routing 35:22 on 10 threads),
final 129 and eco 56. The SRAM step placed the SRAMs as in trial 39. At
global routing setup read -24.7 ps before repair and +15.2 ps after it,
hold repair ended at +10.02 ps, routing used 11.70% without overflow, and
the top held 1,503 hold buffers (scan input 441, data input 792, SRAM pin
231, other 39); the ECO stage added none.

Detailed routing, 10 threads: the first pass left 7,370 violations in
9:15, then 844 (13:29), 326 (7:00), 9 (3:32) and 0; 35:22 for the step,
CPU time 4:54:38, 210,092 um of wire.

The ECO stage read the routed top on the flow's extraction:

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup     27.8 ps  hold     14.1 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    235.5 ps  hold      2.6 ps
   [INFO FLW-0989] No corner has setup under 15 or hold under 0 ps: no ECO.

Sign-off of the top: SIGNOFF FAIL with 28 checks passed and one failed,
``crossings``, on its entry from ``*`` to ``scan_out*``, which matched no
crossing: no chain of run 37 ends on a register of another clock. Commit
``ca2ea12`` removes the entry. Its figures: setup 7.0 ps (mode func at SS,
``u_phy0`` to ``tx_data0[4]``), hold 3.3 ps (FF, both modes), clock slew
53.5 ps at TT (``u_rx_lane2.flow_write[1]``), clock skew 72.2 ps, IR drop
0.970%, power 119.3 mW, DRC, LVS, bench, coverage and mutants passing.
A session of its own on sign-off's TT parasitics read the partition pin
``u_phy0/core_clk`` at 58.9 ps, which sign-off's clock slew figure does
not count.

The project's scripts (``make measure``): flat timing passes in both
modes at SS and FF (func: setup 21.4 ps at SS, hold 3.3 ps at FF; shift:
setup 625.0 ps at SS, hold 3.3 ps at FF, ``u_tx_lane3.capture_word[1]``
into the SI of ``u_rx_lane3.input_word[71]``); lanes pass (receive spread
at most 2.9 ps, transmit outputs 4.5 to 14.2 ps ahead of ``tx_clk`` at
SS); area passes (partition 57.8%, SLVT 16.9% and 10.0%); IR sum 1.141%;
port buffers pass; the top's scan shift passes on all ten chains. The
flat clock report fails: core_clk skew 211.3 ps at SS and 126.0 ps at FF
against 100 ps, since it counts the eight SRAM clock pins, which the SRAM
step now places apart from the flops (signoff/pending). Power split
(``make measure-power``, sign-off's per-instance table of the top, which
lists the partitions at zero): SRAMs 26.91 mW (leakage 1.03), clock tree
3.92 mW over 1,305 cells, other cells 5.12 mW, 35.95 mW in the table
against sign-off's 119.3 mW for the block; the partition's own table:
clock tree 5.73 mW, other 9.12 mW, leakage 0.068 mW, 14.84 mW.

12 Run 38: sign-off of ``ca2ea12`` in run 37's build folder
==========================================================

Run 38 is ``make signoff`` of commit ``ca2ea12`` in run 37's build folder,
started at 19:50: every flow stage was up to date (the commit changes only
the top's sign-off configuration and documents), so it ran the two
sign-offs, the simulations and the measurements again.

Results: ``SIGNOFF PASS physalis_phy: 27 passed`` and ``SIGNOFF PASS
physalis_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record``, with run 37's figures (setup 7.0 ps, hold 3.3 ps, clock
slew 53.5 ps at TT, power 119.3 mW). The top's scan shift passes on all
ten chains. Both levels sign off at ``ca2ea12``, from a build folder that
a clean checkout of ``afef3c8`` filled, not from a clean checkout of
``ca2ea12`` itself.
