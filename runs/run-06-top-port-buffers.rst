=====================================================
Run 06: buffers on the top's lane pins
=====================================================

After run 05, the transmit lane pins missed the specification's window of
60 ps either side of the forwarded clock by about 210 ps.

.. code-block:: text

   -211.6 1     core_clk  tx_clk0   u_phy0/tx_idle -> tx_idle0
   -207.9 1     core_clk  tx_clk2   u_phy2/tx_rate[0] -> tx_rate2[0]

The flow inserted an input or output buffer at every top port and placed it
away from the pin, so each lane bit gained a stage between the partition's
launch flop and the die pin that the forwarded clock does not see. Each lane
pin lies straight below its partition's pin, 4 um away, and the north pins
meet port registers, so the buffers add nothing. Run 07 set
``DONT_BUFFER_PORTS = 1`` at the top and the lane outputs came to -31.7 ps,
which is the partition's own ideal-clock figure plus the short top route.

Open point: sign-off's electrical check asks for a buffer at each port that
switches. At the top the lane ports are driven by the partitions' own port
buffers; whether the flat check accepts these is first seen at the routed
sign-off run.
