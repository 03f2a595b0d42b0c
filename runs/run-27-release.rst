=======================================================
Run 27: release 1.0, make signoff from a clean checkout
=======================================================

Run 27 is ``make signoff`` of commit ``788eed6`` from a fresh clone with an
empty build folder, on 15 cores: both levels from the RTL to GDS, the
partition's views, ``signoff run --record`` at both levels (the
partition's beside the top's flow), then the project's own measurements,
the scan shift and the reset simulation of both levels. It started at
06:48 and the top's flow reached its ECO stage at 09:56. That stage was
stopped (section 3), and the remaining steps of ``make signoff`` were run
by hand with the same commands on the routed database: the top's sign-off
from 09:58 to 10:45, then the measurements and simulations.

========================  ===========================  ===========================
Level                     Verdict                      Failed checks
========================  ===========================  ===========================
``physalis_phy``          SIGNOFF PASS; PASS under     none
                          the release bars
``physalis_top``          SIGNOFF FAIL                 ``slack`` (setup -20.1 ps),
                                                       ``clocks`` (slew 62.9 ps)
========================  ===========================  ===========================

1 Thread counts and times
=========================

Each stage's time is listed below, from ``build/LEVEL/stamps/runtimes.log``.

============  =====================================================  ==========
Level         Stages, seconds                                        Threads
============  =====================================================  ==========
physalis_phy  synth 72, floorplan 151, gplace 276, place 92, cts     8
              182, groute 249, route 1,522, final 119, eco 60,
              views 115
physalis_top  synth 72, floorplan 138, gplace 405, place 91, cts     10
              569, groute 601, route 6,208, final 187, eco
              stopped
============  =====================================================  ==========

The partition's sign-off took 43 minutes on 4 threads beside the top's
flow, and the top's 47 minutes on 8 threads.

2 Partition
===========

Every stage of the partition matched run 22: detailed routing left 6,140,
557, 350, 1 and 0 violations over its passes, and the flow's extraction
gave 37.9 ps of setup at SS and 8.1 ps of hold at FF, so the ECO stage
found nothing to do. Sign-off wrote the same 15 figures as run 22, so
``runs/signoff.csv`` kept its partition rows.

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup     37.9 ps  hold     28.8 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    155.5 ps  hold      8.1 ps
   [INFO FLW-0989] No corner has setup under 0 or hold under 5 ps: no ECO.
   SIGNOFF PASS physalis_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The release bars (``signoff run signoff/physalis_phy.toml --release``, in
a folder of its own) passed too, with the record check comparing the
figures:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS physalis_phy: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The partition's mutant survivors are those of run 22: the scan bypass of
the receive reset synchronizer (18), the transmit staging fill count's bit
4 (101) and the receive reset synchronizer's stage 1 stuck at 1 (109).

3 Top
=====

The top's flow is run 25's with the tree step of run 26 (leaf buffers
moved onto their flops) and the general ``scan_out`` crossing entry.

========================================  ==================  ==================
Figure                                    Run 25              Run 27
========================================  ==================  ==================
Leaf buffers moved onto their flops       -                   12
Hold buffers at the tree                  4,289               4,305
Hold buffers at global routing            401                 535
Global routing usage, overflow            11.24%, 0           11.25%, 0
Detailed routing, violations by pass      10,073 to 0 in 7    9,609 to 0 in 7
Routing stage, 10 threads                 6,793 s             6,208 s
Flow extraction, setup SS / hold FF       8.4 / 0.9 ps        -20.1 / 2.4 ps
========================================  ==================  ==================

The flow's extraction after the final stage showed a setup miss, so the
ECO stage ran:

.. code-block:: text

   [INFO FLW-0983] before (flow extraction)     slow  setup    -20.1 ps  hold     13.0 ps
   [INFO FLW-0983] before (flow extraction)     fast  setup    250.0 ps  hold      2.4 ps
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO FLW-0984] 143 cells added (143 buffers), 0 resized, 0 removed, 286 nets to route again.

Its setup repair found one pin swap, and its hold repair to the 10 ps
margin added 143 buffers. Both need a new detailed route, which on the top
is a route of the whole level (run 25's took 33 minutes a pass and did
not converge). That would have added about two hours ahead of sign-off,
so the stage was stopped and sign-off read the routed database as it
stood.

Sign-off of the top:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 153 s
           fail setup/func/SS: -0.020079 ns (at least 0), u_rx_lane3.descriptor_read[0]$_SDFFE_PN0P_/QN to u_rx_lane3.spine_word[9]$_DFF_P_/D; 2 of 14295 endpoints miss, by 0.02328 ns in all
   FAIL  clocks       11 of 13 items passed, 472 s
           fail slew/func/TT: 62.907 ps (at most 60), u_tx_lane3.primitive_sent[2]$_SDFFE_PP0P_/CLK; 1 of 6501 pins over
   SIGNOFF FAIL physalis_top (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, faults, record

The setup path starts at ``u_rx_lane3.descriptor_read[0]`` on the
register tree (clock at 470.6 ps at SS) and ends on
``u_rx_lane3.spine_word[9]`` behind the spine's clock gate, whose branch
now arrives at 365.4 ps, since the tree step took its leaf buffers off the
long wire that had delayed it in run 25. The path also crosses a net of 64
loads, whose wire makes one OA211 take 201 ps. Run 25's clock slew miss on
that branch is gone (the branch's pins read at most 20.3 ps at SS), but
the register leaf that drives ``u_tx_lane3.primitive_sent[2]`` over a
long wire now reads 62.9 ps at TT (81.4 ps at SS), where run 25 passed.

4 Own scripts
=============

``make measure``, ``make scan-shift`` and ``make reset-sim`` on run 27:

==========================================  ==========================================  =======
Script                                      Figure                                      Verdict
==========================================  ==========================================  =======
Flat timing, func, SS                       setup -20.1 ps (2 paths), hold 13.0 ps      fail
Flat timing, func, FF                       setup 30.9 ps, hold 6.7 ps                  pass
Flat timing, shift, SS                      setup 594.1 ps, hold 9.3 ps                 pass
Flat timing, shift, FF                      setup 703.9 ps, hold -2.3 ps (4 paths)      fail
Partition core_clk, SS                      231.5 ps insertion, 18.9 ps skew            pass
Flat core_clk, SS and FF                    486.7 / 76.1 ps; 312.6 / 70.2 ps            pass
Flat rx_clk and tx_clk, SS                  121.7 / 7.0 ps; 59.4 / 1.9 ps               pass
Receive spread, every lane                  at most 3.1 ps (SS), 2.2 ps (FF)            pass
Transmit against tx_clk, every lane         -14.2 to -4.5 ps (SS), -11.4 to -5.3 (FF)   pass
Area, partition                             57.8%, 1.467, SLVT 16.9%                    pass
Area, top                                   SLVT 9.0%, channels 6.048 um                pass
IR sum                                      0.171 + 0.972 = 1.143% (limit 2%)           pass
Port buffers                                0 fail                                      pass
Scan shift, partition                       2 chains of 2,110                           pass
Scan shift, top                             10 chains: 2 of 3,243, 8 of 2,110           pass
Reset simulation, both levels               no control output unknown                   pass
==========================================  ==========================================  =======

The shift-mode hold miss is on paths from ``pe_tx_valid`` and
``pe_tx_data[28]`` to ``[30]`` into ``u_tx_input``'s D pins. The script
leaves ``scan_en`` free so that the clock gates pass ``scan_clk``, and so
it also times these D inputs, which ``scan_en`` deselects in shift mode.
Sign-off, which holds ``scan_en`` at 1 in that mode, read 6.3 ps of hold.
The script does not yet tell the flops' scan enables from the clock gates'.

5 The ECO stage with threshold-voltage swaps
============================================

After the run, the ECO stage was changed (commit ``b2f5a44``) to try
threshold-voltage swaps first, since the kit's cells of each threshold
voltage share footprint and pin shapes. It runs on run 27's routed top
into a variant of its own:

.. code-block:: text

   [INFO FLW-0990] Clock pin u_tx_lane3.primitive_sent[2]$_SDFFE_PP0P_/CLK: 81.4 ps at SS, driver clkbuf_leaf_124_core_clock_regs from BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL.
   [INFO FLW-0983] after threshold swaps        slow  setup      3.4 ps  hold     13.0 ps
   [INFO FLW-0983] after threshold swaps        fast  setup    250.0 ps  hold      2.4 ps
   [INFO FLW-0990] Threshold swaps: 12 cells, 0 other changes.
   [INFO FLW-0990] The threshold swaps close the level: routing is left as it stands.

Eleven cells of the two failing paths went to SLVT, with the clock leaf
buffer. The final report and the GDS were written from it as the ECO stage
does. Sign-off then ran on this database with a copy of the top's
configuration whose two layout paths point at it, without ``--record``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 447 s
   PASS  clocks       13 of 13 items passed, 885 s
   PASS  drc          3 of 3 items passed, 3700 s
   PASS  mutants      2 of 2 items passed, 3845 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.003351, recorded as -0.020079 (within 0.0167)
   SIGNOFF FAIL physalis_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check that judges the design passes: setup 3.4 ps and hold 6.3 ps,
the clock pin at 59.4 ps of slew at TT (0.6 ps inside the limit), and the
rest as in the release run. The record check fails because it compares
the figures with those that the release run recorded (setup -20.1 ps).

The project's flat timing on it gives func setup 3.4 ps at SS and hold
6.7 ps at FF; shift-mode hold at FF stays at -2.3 ps for the reason above.

Every check's status and time for the three sign-off runs (the partition,
the top, and the top after the threshold-voltage swaps, in that order) is
in ``run-27-signoff-tables.rst``, generated by ``scripts/run_summary.py``
from their reports.

6 Not run or not met
====================

- The top's ECO stage in ``make signoff`` was stopped, so run 27 is not a
  complete ``make signoff``: its remaining steps ran by hand, with the same
  commands, on the routed database.
- The top has no SIGNOFF PASS from a clean run. The ECO result above comes
  from the current commit's stage on run 27's database, not from a clean
  ``make signoff``.
- ``signoff run --release`` was not run on the top, since its sign-off
  failed.
- After the record, ``make eco LEVEL=physalis_top`` of the current commit
  was started in the release checkout to sign the ECO's database off with
  the committed configuration. The partition's changed ECO stage found
  nothing to do, but its views stage ran again and wrote a slow-corner
  Liberty view without the ``scan_clk`` setup and hold arcs that run 27's
  view holds (the release's copy is in the hand-off folder; the new one
  equals run 22's). The top's floorplan stage then started again, since it
  hashes the views, and it was stopped. The views stage therefore does not
  repeat exactly, for a reason not yet found, and that run did not take
  place.
