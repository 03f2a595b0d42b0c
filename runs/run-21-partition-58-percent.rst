=========================================================
Runs 21 and 22: partition at 58%, with its own tree share
=========================================================

Runs 21 and 22 rebuilt the partition from synthesis with the receive
staging change of commit ``82162b9`` (the last place kept for an EOF, the
loss flag, a credit pool of 8) and three flow changes aimed at run 19's two
open figures:

- the core is sized from run 19's routed cells and taps (3,375 um2) at 58%:
  62.86 x 92.88 um of core in a 64.80 x 95.04 um outline, against 60.26 x
  92.88 um before;
- the clock tree is built from SLVT buffers, and the test clock muxes at
  the roots are SLVT cells;
- the receive lane's maximum input delay follows the top's new 531 ps.

1 Run 21: slew at sign-off
==========================

Run 21 routed with no violation (detailed routing 5,988, 516, 266, 7, 0
violations over its passes, 27 minutes on 8 threads), and the flow's own
extraction gave 45.1 ps of setup at SS and 7.9 ps of hold at FF, so the
ECO stage found nothing to do. Sign-off stopped it at ``electrical``:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 137 s
         fail slew/func/SS: 72 pins over; worst _32201_/A 0.4014 ns (at most 0.32)

Every pin over the limit hangs on the nets of the receive staging FIFO's
read pointer. One pointer bit drives a BUFx6f and then a BUFx24 with 126
loads, the selects of the 16-entry read multiplexer across the 72-bit word.
The flow's estimate had passed these nets, as it had passed the top's ring
nets in run 18. The partition now repairs slew to 70% of the limit
(``SLEW_MARGIN = 30``), as the top does, and run 22 rebuilt it.

2 Run 22: sign-off
==================

Run 22 routed with no violation (6,140, 557, 350, 1, 0 over its passes, 23
minutes), global routing used 23.5% of the resources with no overflow, and
the tree stage placed 588 hold buffers (run 19: 617). The flow's final
extraction gave 37.9 ps of setup at SS and 8.1 ps of hold at FF, above the
ECO's trigger of 5 ps, so the ECO stage left the level as it was.

The run was built with a maximum receive input delay of 551 ps (the top's
531 ps and the top route's 20 ps). Sign-off's ``sdc`` check holds the
partition to its locked limit of at least 553 ps, so the constraint went
back to 553 ps and sign-off ran with it; the routed database was not rebuilt
for those 2 ps, and the next build uses 553 ps.

``signoff run signoff/physalis_phy.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF PASS physalis_phy: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record

The figures below are sign-off's unless a script is named.

============================================  ===================  ==================
Figure                                        Run 22               Run 19
============================================  ===================  ==================
Setup slack, worst of both modes and corners  9.2 ps               9.6 ps
Hold slack, worst of both modes and corners   3.2 ps               2.6 ps
Utilization of the core (own script)          57.8%                60.3%
Outline                                       64.80 x 95.04 um     62.21 x 95.04 um
Height over width                             1.47                 1.53
core_clk insertion at SS / FF (own script)    231.5 / 140.6 ps     272.2 ps at SS
core_clk skew in the partition at SS          18.9 ps              -
rx_clk and tx_clk insertion at SS             120.4 and 98.0 ps    -
Cells, cell area                              22,795, 3,345.5 um2  22,522, 3,348 um2
SLVT share of cells (own script)              16.9%                17.9%
Power, sustained workload (TT)                14.84 mW             13.51 mW
Line and branch coverage                      98.0%, 97.9%         96.9%, 96.1%
Mutants, all modules and control logic        29 of 30, 18 of 20   28 of 30, 15 of 20
DRC (judged), router violations               0, 0                 0, 0
============================================  ===================  ==================

Both of run 19's open figures are met: the partition stands at 57.8%,
within half a point of 58%, and its ``core_clk`` insertion of 231.5 ps at
SS is inside the 250 ps of the specification's split. Power rose by 1.3 mW.
Its split by cell class was not read; the SLVT tree leaks more than the LVT
one did, and is one likely part of it.

The three survivors among the mutants are a synchronizer's scan bypass
stuck at 0 (every bench run holds ``scan_mode`` at 0), the transmit staging
FIFO's fill count bit 4 stuck at 0, and a reset synchronizer's middle stage
stuck at 1. The fill count reaches 15 at most, since the head register is
the FIFO's sixteenth place and the top never sends beyond its credit, so no
legal input sets bit 4. The stuck synchronizer stage only releases the
lane reset one ``rx_clk`` edge earlier, which no run was found to see; that
is not proved. The receive staging FIFO's mutants of run 19 are caught now
that the top withholds credit (``test=rx_budget+rx_overload``).

3 Not run
=========

The partition's flat figures inside the top (flat timing, lane windows)
wait for the top's routed run.
