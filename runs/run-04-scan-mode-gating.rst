=====================================================
Run 04: scan_mode through the test clock muxes
=====================================================

With the partition on its final outline, every failing endpoint but the
transmit lane outputs started at ``scan_mode``.

.. code-block:: text

   Slack     Depth Launch    Capture   Start -> end
     -1606.2 1     scan_clk  scan_clk  scan_mode -> _40177_/A1
     -1605.2 1     scan_clk  scan_clk  scan_mode -> _40176_/A1
       -20.6 2     core_clk  tx_clk    u_tx.tx_idle$_SDFFE_PN1P_/QN -> tx_idle

Synthesis builds the behavioural test clock mux from AO21 cells, and the
timer infers a clock-gating check where ``scan_mode`` meets the functional
clock. The flow SDC leaves ``scan_mode`` free, so that both modes' clocks
reach every flop, and times it from ``scan_clk`` with a 6.5 ns input delay.
The select never changes while a clock runs, and sign-off holds it by case
analysis in each mode, so these paths cannot occur.

The flow SDCs of both levels now carry ``set_false_path -from [get_ports
scan_mode]`` with that reason. Sign-off's own mode files are unchanged. Run
08 shows the result: WNS -1,606.2 to -20.6 ps, and flop-to-flop slack
+112.1 ps.
