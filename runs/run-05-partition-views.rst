=====================================================
Run 05: partition timing views before the clock tree
=====================================================

The first top placement read the partition's timing views written from its
placed database and reported slack of about -8 ns on every path into a
partition.

.. code-block:: text

   WNS  -8110.3 ps (973.6% of the core_clk period)
     -8110.3 2     core_clk  core_clk  u_top_registers.ring_out_sel[2]$_DFF_P_/QN -> u_phy0/ring_in_sel[2]
     -7997.4 1     core_clk  core_clk  u_tx_lane0.txq_data[23]$_DFF_P_/QN -> u_phy0/txq_data[23]

Before the tree exists, the partition's clock net runs unbuffered from the
test clock mux to about 4,300 flops, and ``write_timing_model`` carries that
8 to 13 ns delay into every clock-to-output and setup arc. The view script
now zeroes the clock-tree part of those arcs, which matches the ideal clocks
that the partition itself is timed with at this stage. Run 06 fell to
-1,611 ps, all of it on ``scan_mode`` (run 04) and the transmit lane pins
(run 06 record). The views must be written again from the partition's routed
database, with one corner a session, before the top's clock tree is built.
