===============================================================
Runs 55 to 57: receive order behind waiting events, both levels
===============================================================

Beyond the ``pe_rx_ready`` budget a received word could take a place in the
partition's receive staging FIFO ahead of dword-sync EVENTs that waited for
room, and reach ``pe_rx`` before them, against the wire order of the
Specification, section 6.1. The repair is in the partition, so both levels
were laid out again. Run 55 was stopped after the partition's layout to
take the new test, run 56 signed off both levels but failed the flat clock
report, and run 57, with a tree step for late clock gates, signed off both
levels and brought the flat skew closer, still over its limit.

1 Fault and repair
==================

The receive staging FIFO keeps its last place for an EOF, while an event
enters only with two places free, and at the merge a receive word went
ahead of a waiting event. With the FIFO at 15 of 16 places, an EOF took
the last place while the sync-lost and sync-regained EVENTs waited, and
any word that arrived in the cycle in which a place opened was merged
before them. The engine saw the frame's EOF, then EVENT 3 and EVENT 4.

Commit ``db7d7cf`` gives the sequencer one flop, ``event_waiting``: an
event offered in an earlier cycle still waits, in the queue or as state. A
receive word that arrives while it is set is merged marked behind the
event, takes no bypass and no place, and is dropped with the loss marking
of any staging drop (Interface Specification, section 5.3). A word and an
event offered in the same cycle still go word first (section 8). Within
the budget an event never waits for room, and a lane's events never meet
its words in one cycle, since both follow the four-cycle dword cadence, so
no word is dropped there.

2 Test
======

``sync_event_order`` runs after ``event_queue`` in the ``rx_order`` run.
With ``pe_rx_ready`` held low, a lane's primitives bring the staging FIFO to
14, 15 or 16 places, four dwords with K28.3 in character 2 lose dword sync
and four ALIGN(2) regain it, and a frame or a mix of PRIM, PRIM_FLOW, SOF
and frame words follows. In eight of its eleven rounds ``pe_rx_ready`` is
high for one or two cycles in every eight while the mix arrives, at each
phase of the dword. Every word taken is matched to the words sent: none
sent after the sync-losing dwords may leave before the sync-lost EVENT,
none sent after the ALIGNs before the sync-regained EVENT, both events
arrive once, and RXQ_DROPS counts every word lost.

On the RTL before ``db7d7cf`` the run fails, 32 of 6,599 checks:

.. code-block:: text

   BENCH FAIL: lane 0, staging FIFO at 15: EOF 4000000000f0f018bc, sent after
   the sync-losing dwords, left pe_rx ahead of the sync-lost EVENT

With the repair it passes (6,625 checks), and every bench run passes. The
loss flag of the words dropped behind a waiting event lands on that event,
the next word that enters the FIFO, as section 5.3 gives.

3 Runs 55 and 56
================

Run 55 is ``make signoff`` of ``db7d7cf`` from a clean checkout with an
empty build folder. It was stopped in the top's floorplan, after the
partition's layout and views, to take the test (``506b079``), and run 56
is ``make signoff`` of ``506b079`` in the same checkout, where the
partition's stages and the top's synthesis were up to date.

The partition's flow needed no ECO (setup 37.2 ps at SS, hold 8.1 ps at FF
on its own extraction). ``SIGNOFF PASS physalis_phy: 27 passed``, with
setup 9.4 ps and hold 3.3 ps, 22,771 cells at synthesis and 57.8% of its
core. The top's tree added 7,596 hold buffers and global routing 68, its
detailed route took 2,718 s, and its flow read setup 25.4 ps at SS and hold
15.0 ps at FF before the ECO stage, which found nothing to repair.
``SIGNOFF PASS physalis_top: 29 passed``, setup 7.6 ps and hold 6.4 ps.

The project's scripts passed but one: the flat clock report read 136.9 ps
of core_clk skew at SS against 100.

.. code-block:: text

   core_clk      22003    354.5    541.4    600   136.9    100  FAIL
     own                    6427 sinks, late  404.4 to  541.4 ps

4 The late spine gate
=====================

A session on sign-off's netlists and extraction listed the latest sinks:
receive lane 1's spine flops (``u_rx_lane1.spine_word``), 538.8 to 541.4
ps late at SS, against 404.4 ps for the earliest own flop, the receive
pointer flops that launch early on purpose. In run 51 the latest own flop
read 503.7 ps. The spine's clock gate hung below a delay buffer of the
tree builder, after a branch buffer with seven loads and 47.6 ps of slew at
SS, and its flops sit two buffer levels below the gate.

The flow's gate balance only delays gates whose flops come early. Commit
``8d83116`` also moved the clock input of a gate whose flops' mean comes
more than half a buffer after the free flops' median above the buffer that
drives it, while each move brought that mean closer, as the partition pins
already do. Tried alone on run 56's tree database, it moved 46 levels over
36 gates, lane 1's spine gate from +81.4 to -39.9 ps of the median.

5 Run 57
========

Run 57 is ``make signoff`` of ``8d83116`` in run 56's checkout, from the
top's tree on. The step moved 87 levels over the late gates, lane 1's spine
gate from +128.4 ps of the median to -5.1 ps. The tree then added 413 hold
buffers and global routing 88, against 7,596 and 68 in run 56, since the
late gated flops had been the capture side of most hold repairs. The route
took 2,752 s, and the flow read setup 22.5 ps at SS and hold 15.2 ps at FF
before the ECO stage.

Two moved gates, ``u_rx_lane0.gen_acknowledge[0]`` and
``u_rx_lane0.gen_descriptor[2]``, hung on delay buffer nets of the tree
builder, and the ECO stage read their clock inputs at 100.0 and 144.4 ps of
clock slew at SS, over its 68 ps. Its threshold swaps of the two drivers did
not bring them under, and its repair changed nothing, so the routed top
carries them. A session of the flat clock report on the top's extraction
before the swaps read 109.0 ps of core_clk skew at SS (own flops 403.0 to
512.1 ps), the latest now receive lane 0's acknowledgement entry 3, a gate
that the step had not found late when it ran. Which later tree step made
it late was not traced.

Sign-off of run 57: ``SIGNOFF PASS physalis_top: 29 passed``, setup 7.6
ps (``u_phy2`` to ``tx_data2[4]``), hold 6.4 ps at SS (``tx_valid2``) and
8.7 ps at FF, the slowest clock pin 46.2 ps at TT, so the two gates that
the ECO stage had flagged pass sign-off's clock slew. The partition's
sign-off repeated run 56's. The project's scripts passed but the flat clock
report, which read 109.0 ps of core_clk skew at SS (own flops 403.0 to
512.1 ps) and 65.0 ps at FF.

Commit ``5b15117`` had taken the step out while run 57's sign-off was
still running, on the ECO stage's slew figures alone; ``874dce5`` puts it
back, since it keeps every sign-off check and improves both the skew and
the hold buffers. A bound on the clock slew that a move leaves, and a
late-gate pass after the tree's last step, were not tried.

6 Figures
=========

Runs 56 and 57 against run 54, the last sign-off of the design without
the receive order repair, are listed below.

==========================================  ==================  ==================  ==================
Figure                                      Run 54              Run 56              Run 57
==========================================  ==================  ==================  ==================
Partition cells at synthesis                22,507              22,771              22,771
Partition utilization                       57.7%               57.8%               57.8%
Partition setup, hold at sign-off           9.9 ps, 4.1 ps      9.4 ps, 3.3 ps      9.4 ps, 3.3 ps
Top setup, hold at sign-off                 8.2 ps, 7.6 ps      7.6 ps, 6.4 ps      7.6 ps, 6.4 ps
Top's slowest clock pin at TT               51.2 ps             41.1 ps             46.2 ps
Hold buffers at the top                     7,846               7,664               501
Flow's setup at SS before the ECO stage     5.3 ps              25.4 ps             22.5 ps
Top detailed route                          2,510 s             2,718 s             2,752 s
Flat core_clk skew, SS and FF               99.5 ps, 59.8 ps    136.9 ps, 67.5 ps   109.0 ps, 65.0 ps
Flat func hold at FF                        8.2 ps              8.1 ps              8.1 ps
Static IR drop, sum of the levels           1.163%              1.157%              1.156%
Block power at sign-off                     119.9 mW            120.1 mW            120.0 mW
Mutants caught, top                         29 of 30            29 of 30            29 of 30
==========================================  ==================  ==================  ==================

``runs/signoff.csv`` is run 57's ``--record`` output. Run 56's was
discarded in its checkout before run 57 started.
