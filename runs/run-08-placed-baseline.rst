=====================================================
Runs 08 to 11: placed baseline of both levels
=====================================================

Runs 08 and 09 are the placed databases that the current RTL, constraints
and floorplan give, after the fixes of runs 04 to 07.

.. code-block:: text

   physalis_phy 3_place, slow corner, ideal clocks
   WNS    -20.6 ps (2.5% of the core_clk period)
   TNS   -201.3 ps
   WNS    112.1 ps flop to flop
   Cells 21238, 3171 um2, utilization 56.7% of 5597 um2
   Flops 4268 (4223 scan), clock gates 1, SLVT 6.0% of cells

   physalis_top 3_place, slow corner, ideal clocks
   WNS    -31.7 ps (3.8% of the core_clk period)
   TNS  -1424.9 ps
   WNS     55.9 ps flop to flop
   Cells 21446, 3616 um2, utilization 25.9% of 13983 um2
   Flops 6033 (6018 scan), clock gates 108, SLVT 10.2% of cells

Both levels are within 5% of the period (42 ps). Every failing endpoint is a
transmit lane output timed against the forwarded ``tx_clk``, whose 100 ps
source-latency estimate stands in for the launch flops' clock-to-Q and the
matched output path until the tree is built. The transmit launch path is a
QN flop followed by an inverter, about 25 ps, which is the next thing to
remove there. The worst flop-to-flop paths are the sequencer's ``link_up``
into the receive path in the partition (8 levels) and the lane spine into
the receive merge register at the top (12 to 14 levels, 55.9 ps of margin).

``make check`` passes on both databases (utilization, aspect, pin edges and
layers, macro orientation and grid, channels of 6.05 um, keep-outs, every
scan flop on exactly one of the two chains). The placement pictures are
``physalis_phy_place.png`` and ``physalis_top_place.png`` beside this
record.

Not run at this stage: clock tree, hold repair, routing, and every sign-off
check that needs them. At the top the placer packs the SRAM channels
densely; congestion there is first judged at global routing.

Runs 10 and 11 repeat runs 08 and 09 on the RTL that keeps transmit
primitives in the order written, reports COMWAKE and resets the receive word
types, with the partition's views written as timing views (no forwarded
``tx_clk`` clock on the partition port, no driving cell).

=========================  =========  =========  =========  =========
Figure                     Run 08     Run 10     Run 09     Run 11
=========================  =========  =========  =========  =========
Level                      phy        phy        top        top
WNS (ps)                   -20.6      -19.0      -31.7      -30.1
TNS (ps)                   -201.3     -209.0     -1,424.9   -1,455.9
Flop-to-flop WNS (ps)      112.1      103.8      55.9       100.9
Cells                      21,238     21,561     21,446     21,479
SLVT share of cells        6.0%       4.8%       10.2%      14.8%
=========================  =========  =========  =========  =========

The pictures beside this record are from runs 10 and 11.
