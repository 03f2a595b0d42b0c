=========================================================
Run 28: release 1.1, make signoff from a clean checkout
=========================================================

Run 28 is ``make signoff`` of commit ``2ae4ec8`` from a fresh clone with an
empty build folder, on 15 cores: both levels from the RTL to GDS with
their ECO stages, the partition's views, ``signoff run --record`` at both
levels (the partition's beside the top's flow), the scan shift and reset
simulations beside them, then the project's own measurements. It started
at 12:42 and ended at 17:35 (4 h 53 min), without a step run by hand:
its last line is ``signoff: every level and script passed``.

========================  ===========================  ===========================
Level                     Verdict                      Failed checks
========================  ===========================  ===========================
``physalis_phy``          SIGNOFF PASS; PASS under     none
                          the release bars
``physalis_top``          SIGNOFF PASS; PASS under     none
                          the release bars
========================  ===========================  ===========================

1 Thread counts and times
=========================

Each stage's time is listed below, from ``build/LEVEL/stamps/runtimes.log``.

============  =====================================================  ==========
Level         Stages, seconds                                        Threads
============  =====================================================  ==========
physalis_phy  synth 88, floorplan 174, gplace 359, place 88, cts     8
              213, groute 274, route 1,848, final 170, eco 89,
              views 115
physalis_top  synth 76, floorplan 170, gplace 567, place 105, cts    10
              778, groute 872, route 7,335, final 217, eco 302
============  =====================================================  ==========

The partition's sign-off took 49 minutes on 4 threads beside the top's
flow, and the top's 52 minutes on 8 threads beside the top's scan
shift. Some stages took up to a fifth longer than in run 27: an unplanned
second run of the partition's flow, on 8 threads in another folder, shared
the cores with the top's flow for about 25 minutes until it was stopped,
and the continuous integration run of the same commit shared the first 24
minutes of the partition's flow. Neither changes a result, since each
stage repeats exactly at its pinned thread count.

2 Partition
===========

Every stage of the partition matched runs 22 and 27: detailed routing left
6,140, 557, 350, 1 and 0 violations over its passes, and the flow's
extraction gave 37.9 ps of setup at SS and 8.1 ps of hold at FF, so the
ECO stage found nothing to do. Sign-off wrote the same figures as run 27,
so ``runs/signoff.csv`` kept its partition rows.

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup     37.9 ps  hold     28.8 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    155.5 ps  hold      8.1 ps
   [INFO FLW-0989] No corner has setup under 0 or hold under 5 ps: no ECO.
   SIGNOFF PASS physalis_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release bars (``signoff run signoff/physalis_phy.toml --release``, in
a folder of its own, on 4 threads beside the top's route) passed too, with
the record check comparing the figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS physalis_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's mutant survivors are those of runs 22 and 27: the scan
bypass of a synchronizer in the elastic buffer (18), the transmit staging
fill count's bit 4 (101) and the receive reset synchronizer's stage 1
stuck at 1 (109).

3 Top
=====

The top's flow repeated run 27 step for step: 4,305 hold buffers at the
tree and 535 at global routing, 11.25% global routing usage with no
overflow, and detailed routing from 9,609 violations to 0 in 7 passes.
The flow's extraction again read the 20.1 ps setup miss in receive lane 3,
and this time the ECO stage closed it with threshold-voltage swaps alone,
leaving the routing as it stood:

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup    -20.1 ps  hold     13.0 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    250.0 ps  hold      2.4 ps
   [INFO FLW-0990] Threshold swaps: 12 cells, 0 other changes.
   [INFO FLW-0990] The threshold swaps close the level: routing is left as it stands.
   [INFO FLW-0983] after threshold swaps (flow extraction) slow  setup      3.4 ps  hold     13.0 ps
   [INFO FLW-0983] after threshold swaps (flow extraction) fast  setup    250.0 ps  hold      2.4 ps

The twelve cells are the eleven of run 27's two failing paths and the SLVT
driver of the clock leaf that fed ``u_tx_lane3.primitive_sent[2]`` (81.4
ps of slew at SS, against the stage's 75 ps).

Sign-off of the top:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 122 s
   PASS  clocks       13 of 13 items passed, 439 s
   PASS  ir           2 of 2 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 2698 s
   PASS  mutants      2 of 2 items passed, 2803 s
           note: survivor 22 (all): rtl/common/physalis_clock_gate.sv:13: u_rx_lane0.gen_acknowledge[0].u_clock_gate.clk inverted at pin CLK of u_rx_lane0.gen_acknowledge[3].u_clock_gate.u_icg
           note: survivor 93 (control): rtl/phy/physalis_lane_registers.sv:212: u_phy2.u_lane_registers.g_counter[7].saturated stuck at 0
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS physalis_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup is 3.4 ps at SS and hold 6.3 ps, the slowest clock pin reads 59.4 ps
at TT (0.6 ps inside the limit), and the top's figures in
``runs/signoff.csv`` changed from run 27 only in setup slack (-0.020079 to
0.003351 ns) and power (119.833 to 119.835 mW). The bench ran 21 runs in
66 s. Two mutants of the top's draw survive (29 of 30 and 19 of 20
caught); run 27's survivor 21 is caught by ``test=oob``'s COMSAS step.

The release bars (``signoff run signoff/physalis_top.toml --release``, in
a folder of its own, on 8 threads beside the hand-off and a continuous
integration run) passed too, with the record check comparing the figures
that this run wrote:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS physalis_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff HANDOFF_RUN=28`` then wrote and read back every view
(``readback: PASS``). Its excerpt names the commit as ``2ae4ec8`` with a
modified work tree: sign-off's ``--record`` had written
``runs/signoff.csv`` in the release checkout, and the hand-off its lane
table.

4 Own scripts
=============

``make measure``, ``make scan-shift`` and ``make reset-sim``, all inside
``make signoff``:

==========================================  ==========================================  =======
Script                                      Figure                                      Verdict
==========================================  ==========================================  =======
Flat timing, func, SS                       setup 3.4 ps, hold 13.0 ps                  pass
Flat timing, func, FF                       setup 30.9 ps, hold 6.7 ps                  pass
Flat timing, shift, SS                      setup 594.1 ps, hold 9.4 ps                 pass
Flat timing, shift, FF                      setup 703.9 ps, hold 0.9 ps                 pass
Partition core_clk, SS                      231.5 ps insertion, 18.9 ps skew            pass
Flat core_clk, SS and FF                    485.7 / 75.1 ps; 312.6 / 70.2 ps            pass
Flat rx_clk and tx_clk, SS                  121.7 / 7.0 ps; 98.0 / 1.7 ps               pass
Receive spread, every lane                  at most 3.1 ps (SS), 2.2 ps (FF)            pass
Transmit against tx_clk, every lane         -14.2 to -4.5 ps (SS), -11.4 to -5.3 (FF)   pass
Area, partition                             57.8%, 1.467, SLVT 16.9%                    pass
Area, top                                   SLVT 9.1%, channels 6.048 um                pass
IR sum                                      0.171 + 0.972 = 1.143% (limit 2%)           pass
Port buffers                                0 fail                                      pass
Scan shift, partition                       2 chains of 2,110                           pass
Scan shift, top                             10 chains: 2 of 3,243, 8 of 2,110           pass
Reset simulation, both levels               no control output unknown                   pass
==========================================  ==========================================  =======

Flat timing in mode shift now leaves the D inputs of the scan flops
untimed (23,366 at the top, 4,220 in each partition), since their mux
selects SI while ``scan_en`` is 1 and the timer would otherwise apply the
cell's unconditional D check. Run 27's -2.3 ps at FF lay on such inputs.
The worst shift hold is now 0.9 ps at FF, from ``scan_in[1]`` into
``u_rx_lane1.spine_word[51]``'s SI, then 4.0 ps from ``scan_en`` into
``u_rx_merge``'s scan enables. The flat core_clk figures moved by about 1 ps
from run 27; the one clock cell that differs between the two is the ECO's
SLVT leaf buffer on the top's register tree.

Every check's status and time for the four sign-off runs of run 28 (each
level, then each level under the release bars) is in
``run-28-signoff-tables.rst``, generated by ``scripts/run_summary.py`` from
their reports.

5 Views written twice
=====================

The partition's views were written a second time from run 28's routed
database, in a folder of their own and on 2 threads in place of 8. The
LEF and the slow and typical views came out byte for byte equal. The fast
view held the same lines, but the two timing groups of ``tx_clk``
(``scan_clk`` rising and falling edge) stood the other way round. The
top's stages hash the views, so such a write starts the top again from
its floorplan. Commit ``34d2223`` writes each run of a pin's timing groups
in the order of its text; both fast views then give the same file, and
OpenSTA reads it without a message. The missing ``scan_clk`` arcs seen
after run 27 did not come back (run 28's slow view holds them, as run 27's
did), and their cause is still not found.

6 Not run or not met
====================

- The ECO stage's routed moves (hold buffers, resizing) were not needed
  and did not run; on the top they still need a route of the whole level.
- The views stage of commit ``34d2223`` (timing groups sorted) has not been
  through a clean ``make signoff``; run 28 used the views of ``2ae4ec8``.
- The cause of the missing ``scan_clk`` arcs seen after run 27 is not
  found (section 5).
