=====================================================
Run 39: the SRAM clock window and the partition pins
=====================================================

Run 39 is ``make signoff`` of commit ``092f77a`` from a clean checkout with
an empty build folder, on 15 cores. It follows run 37 (commit ``afef3c8``,
``runs/run-32-top-release.rst``), whose flat clock report failed and whose
partition clock pin ``u_phy0/core_clk`` read over 55 ps at TT. The
partition's RTL, constraints and flow are unchanged, so its build repeats
run 37's; the top is rebuilt from its tree on.

1 Flat core_clk skew in run 37
==============================

``make measure-clocks`` read 211.3 ps of core_clk skew at SS and 126.0 ps
at FF on run 37, against the specification's 100 ps. A session on the
same netlists and parasitics (sign-off's, flat) listed every sink's late
arrival from the block pin:

.. code-block:: text

   SS, late, ps      SRAM clock pin            flops
   u_rxbuf0  385.6   u_txbuf0  342.3          own and partitions  410.6 to 490.3
   u_rxbuf1  338.7   u_txbuf1  337.9          (six early launch flops 410.6 to 415.9,
   u_rxbuf2  405.1   u_txbuf2  316.0           the rest 433.2 to 490.3)
   u_rxbuf3  527.3   u_txbuf3  354.4
   FF: SRAM pins 188.4 to 314.4, flops 245.0 to 299.3

The flops alone spread over 79.7 ps at SS and 54.3 ps at FF; the SRAM
step had put six SRAM pins 56 to 95 ps ahead of the earliest flop at SS
and ``u_rxbuf3`` 37 ps after the latest, each for its own setup and hold.
The same session read the SRAMs' slack on sign-off's parasitics: the
inputs kept 45.4 to 198.8 ps of setup at SS (``u_rxbuf3``: 198.8 ps,
against 43.3 ps in the flow before the repair after the tree), the read
data 248.1 to 576.7 ps, and the inputs 12.6 to 50.9 ps of hold at FF.
Setup leaves every SRAM room to move; hold at FF is what moving them later
costs.

2 Partition clock pins in run 37
================================

On placement parasitics at SS, run 37's tree put ``u_phy0/core_clk`` at
112.2 ps of slew and ``u_phy3/core_clk`` at 64.2 ps, each at the end of a
net of two loads behind a delay buffer of the tree, to which the partition
balance had moved it (``delaynet_36_core_clk`` and
``delaynet_27_core_clk``, BUFx8 drivers). Sign-off's TT parasitics read
58.9 ps and 49.7 ps there.

3 Changes
=========

Commit ``092f77a``:

- The SRAM step keeps each SRAM's arrival in a window below the latest
  flop, the top's own or a partition's (pin arrival plus its view's late
  insertion): at most 85 ps before it at SS and 91 ps at FF, and at least
  15 ps and 9 ps before it, on placement parasitics. The 15 ps guard
  covers the drift from the flow's estimate to sign-off's extraction
  (run 37: the SRAM pins 10 to 14 ps earlier at FF, the flops about 25 ps
  earlier). Inside the window, the earliest net that keeps 25 ps of setup
  both ways stands, as before. An SRAM short of the window's early edge
  takes delay stages on its net where they land nearer the edge than the
  next later net, since tree nets near an SRAM lie about 60 ps apart at
  SS.
- The delay stage is taken as 25 ps at SS (three stages added 77.4 ps at
  SS and 44.9 ps at FF in trial 40), not 15 ps.
- A partition clock pin that reads over 55 ps of slew at SS after the
  partition balance gets a BUFx12 repeater of its own halfway from its
  driver, and the repeater's input then moves up the tree as the pin did.

4 Trial 40
==========

Trial 40 ran the top's tree and global routing stages of the working tree
(ORFS ``do-4_1_cts``, ``do-4_cts`` and ``do-5_1_grt``, 8 threads) from a
copy of run 37's placed top. Its first three attempts were replaced after
the tree step. The first scaled the whole window at FF by 0.6, a mistake
in the draft that narrowed it to 42 ps and put the SRAMs 50 to 80 ps
after their write flops at FF. In the second, with the window alone, the
SRAMs jumped a whole tree level past its early edge (``u_txbuf2`` from
433.2 to 498.4 ps at SS). In the third, three delay stages taken at 15 ps
each added 77.4 ps. These led to the last two changes above.

.. code-block:: text

   [INFO FLW-0934] Partition balance: u_phy0/core_clk repeated, clock slew 112.2 ps at SS before and 48.6 after, 0 levels up, +8.7 ps.
   [INFO FLW-0934] Partition balance: u_phy3/core_clk repeated, clock slew 66.0 ps at SS before and 30.5 after, 0 levels up, +14.4 ps.
   [INFO FLW-0935] SRAM clock window: 443.3 to 513.3 ps at SS, 233.9 to 315.9 ps at FF (latest flop 528.3 and 324.9 ps).

The SRAMs took 0 to 2 delay stages and arrived at 446.4 to 494.1 ps at
SS (256.0 to 292.5 ps at FF), 9 to 62 ps after their earliest write flops
at FF; ``u_rxbuf3``'s inputs read -5.9 ps of setup at SS before the
repair after the tree (FLW-0956), which that repair then closed.

At global routing (the flow's estimate, both trials against each other):

================================================  ============  ==========
Figure                                            Run 37        Trial 40
================================================  ============  ==========
Own flops, late, SS                               453.6-537.5   457.7-539.2
SRAM clock pins, late, SS                         350.9-573.3   463.6-514.3
SRAM clock pins, late, FF                         206.5-339.6   267.4-306.0
Partition pins ``u_phy0``, ``u_phy3``: slew       98.5, 82.7    42.0, 32.7
Setup before and after repair                     -24.7, +15.2  -22.8, +15.1
Hold after repair                                 +10.02        +10.00
Usage, overflow                                   11.70%, 0     11.76%, 0
Hold buffers at the tree                          1,389         1,914
Hold buffers after global routing                 1,503         2,012
  scan input, data input, SRAM pin, other         441, 792,     444, 854,
                                                  231, 39       661, 53
================================================  ============  ==========

The SRAM pins now lie inside the flops' spread at SS and within 4 ps of
it at FF. The cost is 430 more hold buffers on SRAM pins, since the SRAMs
now clock after their write flops; the total stays under the 2,400 that
release 1.2 aims at.

5 Run 39: the flow
==================

``make signoff`` of ``092f77a`` ran from 22:05 to 00:10 in a fresh clone
with an empty build folder (8 threads for the partition's flow, 10 for the
top's). The partition's stages, views and sign-off repeat run 37's
(``SIGNOFF PASS physalis_phy: 27 passed``, setup and hold figures equal).
The top repeated run 37 up to its placement (``3_place.odb`` has the same
SHA-1 in both runs); its tree step logged the same
lines as trial 40 (section 4), and global routing read the same figures:
setup -22.8 ps before repair and +15.1 ps after it, hold +10.0 ps, 11.76%
usage without overflow, 2,012 hold buffers (scan input 444, data input
854, SRAM pin 661, other 53).

Detailed routing, 10 threads: the first pass left 7,172 violations in
11:41, then 766 (17:07), 354 (8:54), 4 (4:02) and 0; 44:19 for the step
(42:16 in the router), CPU time 6:15:31, 211,208 um of wire. Run 37 took
35:22 with 1,503 hold buffers (first pass 7,370 violations in 9:15).
Whether the 509 more hold buffers, 430 of them on SRAM pins, are what
lengthened the later passes was not read.

The ECO stage read the routed top on the flow's extraction and swapped
the threshold voltage of ten cells, without a wire changed:

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup     -1.8 ps  hold      6.5 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    261.8 ps  hold      5.0 ps
   [INFO FLW-0983] after threshold swaps        slow  setup     24.7 ps  hold      6.5 ps
   [INFO FLW-0990] Threshold swaps: 10 cells, 0 other changes.
   [INFO FLW-0990] The threshold swaps close the level: routing is left as it stands.

The -1.8 ps path, read again on the routed database before the swaps (a
session of its own with the ECO stage's reading of the database, the
flow's constraints and the flow's extraction), runs from
``u_rx_lane0.spine_primitive`` under the receive lane's spine clock gate
to ``u_rx_merge.merge_word[34]`` under the merge clock gate. Global
routing's estimate read +29.7 ps on it after repair. On the routed top its
capture clock arrived 43.9 ps earlier (400.2 ps of clock network delay
against 444.1) and its data 9.2 ps earlier, with AOI21x1 ``_23730_``
driving a 15.3 fF wire at 245.6 ps of slew. No SRAM clock buffer or delay
stage hangs on either branch of the path. Run 37 read +27.8 ps before its
ECO stage; the target of +10 ps before the ECO stage is therefore missed
in run 39 (``signoff/pending``).

6 Run 39: sign-off
==================

``SIGNOFF PASS physalis_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. Its figures: setup 7.0 ps (mode func at SS,
``u_phy0`` to ``tx_data0[4]``, as in run 37), hold 6.3 ps (func at SS,
``tx_valid0``; 7.5 ps at FF in both modes), clock slew 55.7 ps at TT
(``u_rx_lane2.flow_write[1]``, an early launch flop), clock skew 68.9 ps,
port skew 41.7 ps, IR drop 0.970%, power 119.4 mW (macros 110.3 mW,
leakage 1.09 mW, clock 4.11 mW), 211,208 um of wire, DRC and LVS, bench,
coverage and mutants passing.

The transmit lane output window reads setup 7.0 ps and hold 6.3 ps at SS
in the same sign-off: sign-off times the top on the partition's timing
views, in which the data arc (281.8 ps from ``u_phy0/core_clk`` to
``tx_data[4]``) and the forwarded clock's arc (263.8 ps to ``tx_clk``)
each carry the 5% OCV over the partition's own clock tree with no
reconvergence credit inside the view. Moving the forwarded clock would
give setup what it takes from hold.

A session of its own on sign-off's TT parasitics (the top's routed
database, with the clock pins of the top's registers and SRAMs and the
partitions' clock pins) read the ten slowest at 55.7 ps down to 35.8 ps; the partition pins, 58.9 ps
(``u_phy0/core_clk``) and 49.7 ps in run 37, are no longer among them.

7 Run 39: the project's scripts
===============================

- Flat timing (``make measure-timing``): func setup 21.4 ps at SS (the
  lane output ``tx_data0[4]``), hold 6.5 ps at SS and 7.5 ps at FF; shift
  hold 17.2 ps at SS and 7.5 ps at FF (``u_tx_lane3`` chain hop into the SI
  of ``gen_flow[1].entry_tag[1]``), against run 37's 3.3 ps.
- Clock trees (``make measure-clocks``): flat core_clk skew 74.8 ps at SS
  (361.7 to 488.3 ps from the pin) and 51.0 ps at FF, with the eight SRAM
  clock pins counted; run 37 read 211.3 ps and 126.0 ps. Own sinks 413.5
  to 488.3 ps at SS, partitions 445.0 to 486.1 ps. The partition alone:
  18.9 ps of skew at SS. The session of section 1, run again on run 39,
  put the SRAM clock pins at 416.3 to 464.2 ps at SS (flops 413.5 to
  488.3 ps) and 241.0 to 276.4 ps at FF (flops 245.1 to 292.0 ps): inside
  the flops' spread at SS, and ``u_txbuf0`` 4.1 ps ahead of the earliest
  flop at FF, as global routing's estimate had it (4.0 ps). Against the
  flops, the routed SRAM pins sit within 5.2 ps of where that estimate put
  them.
- Lanes: receive spread at most 3.1 ps, transmit outputs 4.5 to 14.2 ps
  ahead of ``tx_clk`` at SS; pass.
- Area: partition 57.8%, SLVT 16.9% in the partition and 9.9% at the top;
  channels 6.048 um; pass.
- IR sum 1.141% (partition 0.171%, top 0.970%); port buffers pass; scan
  shift of all ten chains and both reset simulations pass.
- Power split (``make measure-power``): the top's own table SRAMs 26.91
  mW (leakage 1.03), clock tree 3.95 mW over 1,313 cells, other cells 5.14
  mW; the partition's table clock tree 5.73 mW, other 9.12 mW, leakage
  0.068 mW, 14.84 mW.

``make signoff`` ended with "signoff: every level and script passed".

8 Hand-off
==========

``make handoff HANDOFF_RUN=39`` in run 39's checkout wrote the views of
both levels and read each back: ``readback: PASS``
(``runs/handoff-readback-run39-run39.txt``, which names the commit as
``092f77a``-modified, since ``make signoff`` had written run 39's figures
into ``runs/signoff.csv`` there). ``runs/lanes-table.rst`` is run 39's lane
table and ``runs/physalis_top_routed.png`` run 39's routed top (``make
image-routed``).

9 Top figures against release 1.1
=================================

The top's figures of run 39 against release 1.1 and the targets of release
1.2 are listed below.

=============================================================  =================  ===============================  ==============================================================================
Figure                                                         Target             Release 1.1 (run 28)             Release 1.2 (run 39)
=============================================================  =================  ===============================  ==============================================================================
Hold buffers at the top, tree and global routing               at most 2,400      4,840                            2,012 (ECO stage: none)
by class: scan input, data input, SRAM pin, other                                 479, 1,911, 1,678, 772           444, 854, 661, 53
Setup at SS on the flow's extraction before the ECO stage      at least +10 ps    -20.1 ps                         -1.8 ps (pending; +24.7 ps after ten threshold-voltage swaps)
Sign-off setup at the top                                      at least 10 ps     3.4 ps                           7.0 ps, a transmit lane output (pending)
Sign-off hold at the top                                       no negative slack  6.3 ps                           6.3 ps at SS, 7.5 ps at FF
Slowest clock pin at TT, sign-off's figure                     at most 55 ps      59.4 ps                          55.7 ps, an early launch flop (pending); partition pins under 36 ps by a probe
Flat shift-mode hold at FF                                     at least 5 ps      0.9 ps                           7.5 ps
Flat func setup at SS, hold at FF                              no negative slack  3.4 ps, 6.7 ps                   21.4 ps, 7.5 ps
Detailed routing of the top, 10 threads                        under one hour     7,335 s, 7 passes (old machine)  2,536 s, 5 passes (new machine)
First detailed routing pass                                                       9,609 violations, 31:13          7,172 violations, 11:41
Global routing usage, overflow                                                    11.25%, 0                        11.76%, 0
Block power at sign-off                                                           119.8 mW                         119.4 mW
Partition power                                                                   14.8 mW                          14.8 mW (unchanged partition)
Top's own cells in sign-off's table: SRAMs, clock tree, other                     not measured                     26.91, 3.95, 5.14 mW
Leakage: top's table, partition                                                   not measured                     1.09 mW (1.03 in SRAMs), 0.068 mW
Partition's clock tree, other cells                                               not measured                     5.73 mW, 9.12 mW
Flat core_clk skew, SS and FF                                  100 ps             75.1 ps, 70.2 ps                 74.8 ps, 51.0 ps
=============================================================  =================  ===============================  ==============================================================================

The routing time meets its target on the new machine only: the design's
own share is the run 31 figure on the old machine (6,225 s against run
28's 7,335 s), and the three attempts at the first pass's work (fewer hold
buffers in the top's rows, global routing kept off M2 and M3, cell padding
at placement) left its violation count and CPU time about where they were
(``runs/run-32-top-release.rst``, trial 34p). Run 39 routed in 2,536 s
against run 37's 2,122 s with 509 more hold buffers (430 on SRAM pins, the
cost of keeping the SRAM clocks inside the skew window); the router's
later passes were not read for the cause. The power split comes from
``make measure-power`` on sign-off's per-instance tables, in which the top's
table lists the partitions at zero, so the top's three parts do not add up
to sign-off's block figure; release 1.1's databases were not at hand to
split.
