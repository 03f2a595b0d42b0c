=====================================================================
Run 63: receive inputs' hold in mode shift, and make signoff of both
=====================================================================

Run 62's top, signed off on its routed database before the ECO stage,
missed hold in mode shift at FF on lane 0's receive inputs:

.. code-block:: text

   fail hold/shift/FF: -0.009102 ns (at least 0), rx_data0[1] to
   u_phy0/rx_data[1]; 11 of 14310 endpoints miss, by 0.09598 ns in all

Commit ``26a8056`` gives each receive input two lane port cells, and run 63
is ``make signoff`` of that commit from a clean checkout with an empty
build folder.

1 Cause and change
==================

In mode shift the receive inputs count from the mean ``scan_clk`` arrival
at the top's own flops (0 ps of minimum input delay, as the tester holds
them still). The capture flops sit in the partition, behind the top's tree
to the partition's ``scan_clk`` pin and the partition's own tree, so they
are clocked later than that reference. At the top the only cell on the
path is the lane port buffer, which stays fixed and untouched so that no
repair unbalances a lane. Commit ``5c43851`` had made it BUFx4f at every
lane port; at the receive ports that was about 6 ps faster than BUFx4 at
FF, and one BUFx4 would still have left about 3 ps short.

``26a8056`` puts a BUFx2 at each receive port, in the band row below the
lane buffers, and a BUFx4 under the partition pin, both fixed and
untouched (``flow/physalis_top/port_buffers.tcl``). The transmit ports keep
BUFx4f. The kit's FF tables, read by OpenSTA with a BUFx4 driving the port
as sign-off does, give these delays:

===============================  =========  =========  ==========
Cells from the port, FF          3 fF       6 fF       10 fF
===============================  =========  =========  ==========
BUFx4f                           13.8 ps    16.2 ps    19.0 ps
BUFx2, then BUFx4 (0.5 fF)       31.3 ps    34.0 ps    37.2 ps
===============================  =========  =========  ==========

The rising edge is shown; the falling edge is within 1.5 ps. At SS the pair
takes 62 to 84 ps against 28 to 41 ps for BUFx4f, 35 to 43 ps more, which
comes off the setup side of the receive window. The lane load in run 63 is
1.2 to 1.3 fF.

Before routing, two probes timed lane 0's receive inputs in mode shift at
FF on run 63's tree, with the sign-off mode's constraints: 25.7 ps on
placement parasitics and 37.3 ps on global routing. Neither is sign-off's
figure; both were read only to decide whether to route.

2 Run 63
========

The partition's stages were first built by ``make eco views
LEVEL=physalis_phy NUM_CORES=8`` at ``9997f08``, whose partition inputs are
those of ``26a8056``, while the change was written. ``make signoff`` at
``26a8056`` then found every partition stage up to date and ran the rest.
The partition's flow took 26 minutes and needed no ECO, and its sign-off
figures equal run 62's.

The top's tree took 2,805 s, with 10,408 hold buffers at the tree and 48 at
global routing, as in run 62; detailed routing took 3,195 s and the final
stage 174 s.

The ECO stage read the flow's extraction:

.. code-block:: text

   before (flow extraction)     slow  setup      2.7 ps  hold     26.8 ps
   before (flow extraction)     fast  setup    236.3 ps  hold     -6.1 ps
   after threshold swaps        slow  setup     23.2 ps  hold     48.7 ps
   1 cells added (1 buffers), 0 resized, 0 removed, 2 nets to route again.

The one buffer went to ``u_phy0/scan_in[1]``. The stage's detailed route
of the whole top then went as in run 62:

.. code-block:: text

   Start 0th optimization iteration.    Completing 100% with 970 violations.
   Start 1st optimization iteration.    Completing 100% with 970 violations.
   Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_rx_lane0.spine_word\[69\]$_DFF_P_/SI does not have access point
   [WARNING FLW-0986] ... net net10495 loses its wires and routing runs again.
   Start 0th optimization iteration.    Completing 100% with 1940 violations.
   Start 1st optimization iteration.    Completing 100% with 1940 violations.
   Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_rx_lane2.gen_descriptor\[3\].entry_position\[0\]$_DFF_P_/D does not have access point

The violations did not fall within either attempt, and the router was
stopped there, 60 minutes into the stage. ``make signoff`` went on: the ECO
stage failed, so the top's routed database before the ECO stood, and the
top's sign-off, scan shift and the measurements ran on it. The ECO's
threshold swaps, which raised setup at SS on the flow's extraction from
2.7 to 23.2 ps, were lost with it.

3 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS physalis_phy: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS physalis_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========================================
Item                                   Run 63
=====================================  ==========================================
Top hold, shift, FF                    8.3 ps, ``rx_data0[0]`` to ``u_phy0/rx_data[0]``
Top hold, worst                        8.3 ps (the same item)
Top setup, worst                       2.7 ps at SS, ``u_rx_lane0.spine_valid`` to
                                       ``u_rx_merge.merge_word[48]``
Top lane outputs at SS                 setup 10.5 ps (``tx_data0[4]``), hold 9.0 ps
                                       (``tx_rate3[0]``)
Partition setup, hold                  8.5 ps (``tx_data[4]``), 4.9 ps (``tx_rate[0]``)
=====================================  ==========================================

The receive inputs' hold went from -9.1 ps (run 62) to +8.3 ps, a gain of
17.4 ps, against the 17.5 to 18.5 ps of the table in section 1.

4 The project's scripts
=======================

Scan shift (2 chains at the partition, 10 at the top) and both reset
simulations pass. Of the measurements:

=====================================  ==========================================  =======
Measurement                            Run 63                                      Verdict
=====================================  ==========================================  =======
Flat timing, func                      setup 2.7 ps (SS), 31.7 ps (FF); hold       pass
                                       23.6 ps (SS), 8.3 ps (FF)
Flat timing, shift                     setup 528.8 ps (SS); hold 29.2 ps (SS),     pass
                                       8.3 ps (FF)
core_clk, flat, SS                     345.9 to 539.2 ps, skew 140.5 ps            FAIL
core_clk, flat, FF                     199.9 to 319.6 ps, skew 90.9 ps             pass
core_clk, partition, SS                234.0 ps, skew 21.9 ps                      pass
rx_clk and tx_clk, flat, SS            rx 118.8 ps, 4.0 ps; tx 98.2 ps, 1.3 ps     pass
Receive spread per lane                at most 1.4 ps (SS), 1.1 ps (FF)            pass
Transmit outputs against tx_clk        -12.3 to -7.0 ps (SS), -9.6 to -5.6 ps (FF) pass
Partition utilization                  58.2% of 5,918.3 um2                        FAIL
SLVT share                             partition 10.4%, top 10.5%                  pass
Static IR drop                         partition 0.202%, top 0.972%, sum 1.174%    pass
Port buffers                           every port                                  pass
=====================================  ==========================================  =======

``make signoff`` ended with "signoff: see the failures above": the top's
ECO stage (stopped), the flat core_clk skew and the partition's
utilization, each a row of ``signoff/pending``.

5 Not done
==========

- The ECO stage's reroute is not mended, so ``make signoff`` does not end
  by itself on this top while the stage finds anything to repair.
- The flat core_clk skew, the partition's utilization and the top's hold
  buffers (10,456 at the tree and global routing, against 2,400) are
  unchanged from run 62.
- ``make handoff`` was not run.
