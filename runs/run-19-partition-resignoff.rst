=====================================================
Run 19: partition rebuilt and signed off again
=====================================================

Run 19 rebuilt the partition from synthesis with the RTL of commit
``f5c9c29`` and the flow of commit ``41f3ba9``, whose partition settings are
those of run 17. Since run 17 the RTL changed twice, in form and in
assertions only (the specification's RTL freeze section lists both): the
receive staging FIFO reads its head entry through a named wire, and the
elastic buffer's and the transmit staging FIFO's assertions are also
disabled while the asynchronous reset port is low.

1 The assertion change
======================

Run 18's gate simulation of the synthesized top stopped in every run at the
first clock edge:

.. code-block:: text

   [0] %Error: physalis_elastic_buffer.sv:367: Assertion failed in
   physalis_top_tb.dut.u_u_phy0.u_rx.u_elastic_buffer.gray_step_write_pointer

Gate simulation starts every register at random values or at all ones. The
reset synchronizers' last two stages have no reset, so the synchronized
resets hold those values for two edges after power-up, and the assertions
judged state from before reset. With the asynchronous reset port also in
each assertion's disable condition, the 44 runs of the synthesized top
(eleven tests, all ones and three seeds) passed, rebuilt from sign-off's own
command lines. The transmit staging FIFO then stopped the all-ones run on
``push_into_free_entry`` in the same way, and gained the reset port as an
input for its assertions.

2 Flow
======

====================================  ======================  ======================
Figure                                Run 19                  Run 17
====================================  ======================  ======================
Hold buffers at the tree, at routing  617, 10                 693, -
Global routing usage, overflow        25.3%, 0                -, 0
Detailed routing                      0 violations, 29 min    0 violations, 25 min
Delay buffers ahead of ``u_match``    4 (outputs -3.4 ps      -
                                      from the middle)
====================================  ======================  ======================

3 Sign-off
==========

``signoff run signoff/physalis_phy.toml -j 6 --record``:

.. code-block:: text

   SIGNOFF PASS physalis_phy: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

The figures below are sign-off's unless named.

==============================================  ===================  ===================
Figure                                          Run 19               Run 17
==============================================  ===================  ===================
Setup slack, worst of both modes and corners    9.6 ps               8.3 ps
Hold slack, worst of both modes and corners     2.6 ps               4.0 ps
Hold slack, func SS / FF (register to register) 25.9 / 8.1 ps        -
Placed cells, cell area                         22,522, 3,348 um2    22,806, 3,354 um2
Utilization of the core (own script)            60.3%                60.5%
Power, sustained workload (TT)                  13.51 mW             13.48 mW
Line and branch coverage                        96.9%, 96.1%         96.9%, 96.1%
Mutants, all modules and control logic          28 of 30, 15 of 20   28 of 30, 15 of 20
DRC (judged), router violations                 0, 0                 0, 0
SLVT share of cells (own script)                17.9%                15.8%
==============================================  ===================  ===================

The mutants were drawn again on the changed RTL. The survivors are two in
the receive staging FIFO's entries and pointers (which the top's pins cannot
reach, since the top returns credit every cycle), a synchronizer's scan
bypass, the transmit staging fill count's top bit, and the transmit staging
FIFO's drop while the link is down.

4 The project's own scripts
===========================

``make measure-timing measure-lanes MEASURE_LEVEL=physalis_phy``, the clock
and area reports of the partition, and ``make scan-shift
LEVEL=physalis_phy SCAN_STAGE=final``, all on the flow's own extraction:

.. code-block:: text

   flat_timing  func  SS  setup   9.6 ps  hold  2.6 ps    PASS
   flat_timing  func  FF  setup  14.8 ps  hold  8.1 ps    PASS
   flat_timing  shift SS  setup 788.5 ps  hold 25.9 ps    PASS
   flat_timing  shift FF  setup 809.3 ps  hold  5.9 ps    PASS
   lane_report  receive spread at most 1.7 ps, transmit outputs 7.1 to
                17.2 ps ahead of tx_clk at the partition pins, SS and FF  PASS
   clock_report core_clk 221.6 to 272.2 ps at SS, skew 15.5 ps   FAIL (250 ps split)
                rx_clk 113.5 to 138.3 ps, tx_clk 93.0 to 109.9 ps   pass
   area_report  SLVT 17.9%, aspect 1.528 pass; utilization 60.3%   FAIL (58%)
   scan_shift   2 chains of 2,101 flops flushed                   PASS

The partition's utilization and its share of the ``core_clk`` insertion stay
open in ``signoff/pending``.
