================================================================
Runs 30 and 31: make signoff of the new tree steps, and the top
================================================================

1 Run 30: make signoff of a23e1b9, stopped at the top's tree
=============================================================

Run 30 was ``make signoff`` of commit ``a23e1b9`` from a fresh clone with an
empty build folder, started at 02:07 on 15 cores. The partition's flow and
sign-off repeated run 28 exactly: SIGNOFF PASS with 27 checks, setup 9.22 ps
and hold 3.19 ps, 14.842 mW, and the same stage results (synth 78 s,
floorplan 144, gplace 287, place 91, cts 200, groute 269, route 1,644,
final 203, eco 102, views 178 on 8 threads, beside CI and a trial's
detailed routing pass). The top's synthesis and placement equalled run 28's
and the trials' (the same partition balance figures as trial 29b).

The top's tree step took 2,067 s on 10 threads, against 778 s in run 28:
the new steps each time the whole design (two detailed placements, the SRAM
rounds, the early launch and the scan balance). It ended with

.. code-block:: text

   [INFO FLW-0946] u_rxbuf0.u_ram/clk on clknet_leaf_21_core_clock_regs: 353.4 ps at FF against its earliest launch flop's 233.4, setup 113.5 ps at SS.
   [INFO FLW-0946] u_rxbuf3.u_ram/clk on clknet_leaf_96_core_clock_regs: 325.2 ps at FF against its earliest launch flop's 230.4, setup 62.4 ps at SS.
   [INFO RSZ-0094] Found 287 endpoints with setup violations.
       final |       0 |     212 |        0 |      0 |    15 |    +0.0% |   15.176 |        0.0 |        0.0 |      0 | u_rx_merge.merge_word\[...
   [INFO RSZ-0046] Found 1011 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 38 hold buffers.
   worst slack min -33.90

Two faults of the new steps, both found here and not in the trials:

- The SRAM step guarded only the SRAM inputs' setup, and its step to a
  later net overshot: the four receive SRAMs took nets 70 to 120 ps after
  their earliest launch flops at FF, later than run 28's leaf nets, which
  costs hold at their inputs and setup on their read data. Since commit
  ``044c39e`` each SRAM keeps 60 ps of setup at SS both on its inputs and on
  its read data, and takes its nearest flop's leaf net as the latest
  candidate.
- With SETUP_SLACK_MARGIN at 15 ps, ORFS hands the same margin to hold
  repair, which then buffers no path with less setup than that: setup
  reached +15.2 ps, and hold repair stopped after 38 buffers at -33.9 ps.
  Since commit ``1bfbc10`` the top runs setup and hold repair as two
  passes, the hold pass with a setup margin of 0 (and the ECO stage's hold
  repair likewise since ``8e2c080``).

Run 30 was stopped at the top's global routing.

2 Run 31: the top again from its tree
=====================================

Run 31 is ``make eco LEVEL=physalis_top`` of commit ``1bfbc10`` in run 30's
build folder: the partition's stages and the top's synthesis and placement
were up to date (their inputs are unchanged between the two commits), so
the top ran again from its tree, at 10 threads. The SRAM step of
``044c39e`` still put the four receive SRAMs 70 to 120 ps after their
earliest launch flops at FF: nearer nets cost their inputs or their read
data the 60 ps of setup (``u_rxbuf3.u_ram`` kept 39.5 ps on the nearest
flop's leaf, the latest candidate). The transmit SRAMs sit 23 to 56 ps
ahead of theirs.

At the tree, setup repair met its 15 ps margin (+15.2 ps, 216 cells
resized) and hold repair, in its own pass with setup down to zero, started
from 1,002 endpoints and -10.2 ns of TNS. At global routing setup was
-34.9 ps before repair and +15.1 ps after it, hold repair added the rest,
and routing used 11.81% of the resources without overflow.

Hold buffers by class, from the databases
(``scripts/clock_report/hold_buffers.tcl``):

===================  ==================  ==================
Class                Run 28              Run 31
===================  ==================  ==================
Scan input           479                 485
Data input           1,911               997
SRAM pin             1,678               476
Other                772                 412
Total                4,840               2,370
===================  ==================  ==================

Run 28's figures are at its final database, run 31's at global routing;
the top adds none after global routing unless its ECO stage repairs hold
with a new route. The repair's log counts fewer (1,346 at the tree, 123 at
global routing) than the database's cells named ``hold*``; the table gives
the database's count.

On run 31's global-routed database (the flow's estimate, after repair) the
SRAMs read:

==============  ======================  ======================  ===================
SRAM            Input setup, SS (ps)    Read setup, SS (ps)     Input hold, FF (ps)
==============  ======================  ======================  ===================
u_rxbuf0        65.1                    348.3                   11.4
u_rxbuf1        99.8                    442.0                   10.1
u_rxbuf2        64.1                    423.9                   13.4
u_rxbuf3        156.6                   306.4                   12.1
u_txbuf0        43.6                    561.4                   50.3
u_txbuf1        68.8                    656.1                   63.3
u_txbuf2        70.1                    614.1                   60.0
u_txbuf3        106.2                   613.3                   32.7
==============  ======================  ======================  ===================

The receive SRAMs' inputs kept 64 to 157 ps of setup after repair, where
the SRAM step had judged them against 60 ps on placement parasitics before
repair: that guard is about 45 ps stricter than the repair needs, and the
receive SRAMs could take nets some 25 ps earlier at FF. The transmit SRAMs'
inputs hold with 33 to 63 ps to spare. Neither has been tried.

Run 31's detailed routing, 10 threads, against run 28's:

=====================  ======================  ======================
Pass                   Run 28                  Run 31
=====================  ======================  ======================
1                      31:13, 9,609 left       30:15, 7,340 left
2                      41:52, 1,135            40:53, 737
3                      25:17, 684              16:44, 374
4                      13:23, 6                10:12, 1
5 and on               5:01 in three, 0        0:25, 0
Stage                  7,335 s                 6,225 s
Wire (um)              218,800                 212,084
=====================  ======================  ======================

The route is 15% shorter and leaves fewer violations after each pass, but
the first two passes take as long as run 28's: the passes' time is not set
by the violations' count. The target of one hour on 10 threads is missed
by 44 minutes; two attempts are in this run (about 2,500 fewer hold
buffers in the top's rows, and global routing kept off M2 and M3), and no
third has been made.

Run 31's final stage took 269 s. Its ECO stage then spent over 15 minutes
in reading the top's flow constraints, where run 28's whole ECO stage took
302 s, and it had not reported its figures when this record was written.
The likeliest cause is the new false path on the D inputs of 6,400 scan
flops (each later timing update of the session matches it); this is not
confirmed. The tree step's 34 minutes may share the cause.

Run 31's routed top, read apart from the ECO stage on the flow's own
extraction (``6_final.odb`` with ``6_final.spef``, the file that the ECO
stage reads for both corners, and ``6_final.sdc``): worst setup +13.9 ps at
SS, on ``u_rx_lane2.u_clock_gate_spine.u_icg/ENA`` (then 20.0, 20.8, 25.3
and 27.4 ps on other clock gate enables of the receive lanes), against
run 28's -20.1 ps before its ECO (its ECO stage's log); worst hold -1.2 ps
at FF against run 28's 2.4 ps, which would have the ECO stage repair hold
with a new route. These figures come from a session of their own that
read the written ``6_final.sdc``, not from the ECO stage. Sign-off has not read
this top.

The ECO stage's own reading came in at 07:00, after about 25 minutes of
its constraint read:

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup     13.9 ps  hold     -3.5 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    271.4 ps  hold      1.0 ps
   [INFO FLW-0990] Clock pin u_reset_sync_core.assert_stage[1]$_DFF_P_/CLK: 75.6 ps at SS, driver clkbuf_leaf_21_core_clock_regs ...
   [INFO FLW-0990] Clock pin u_tx_lane2.decision_flow$_SDFF_PN0_/CLK: 74.2 ps at SS, driver clkbuf_leaf_54_core_clock_regs ...

Hold is short at SS (-3.5 ps), so the stage goes on to a hold repair with
a new route of the top, which had not ended when the session stopped. The
two slow clock pins sit on the leaf nets that also carry
``u_rxbuf0.u_ram/clk`` (leaf 21) and ``u_rxbuf2.u_ram/clk`` (leaf 54): the
receive SRAMs hung on their nearest flop's leaf slow that leaf, as the
-20.1 ps path of run 28 showed on leaf 118.
