=====================================================
Runs 01 to 03: partition size and staging depth
=====================================================

Run 01 took the first complete partition RTL through placement with
``STAGING_DEPTH`` at 8, on a core sized for the plan's estimate of 24,000
cells at 0.14 um2 a cell.

.. code-block:: text

   physalis_phy 3_place, slow corner, ideal clocks
   WNS    -54.4 ps (6.5% of the core_clk period)
   Cells 15036, 2245 um2, utilization 41.1% of 5467 um2

Synthesis gave 15,690 cells, well below the estimate, so the core was only
41% used. The plan sets the staging depth after the first synthesis to bring
the partition nearest its estimate, within the accepted 4 to 16 and above
the floor that the credit round trip sets (3 receive, 4 transmit). Run 02
resized the core to 58% of the depth-8 area, and run 03 then raised
``STAGING_DEPTH`` to 16 on that core, which over-filled it (78.7%).

======================  =========  =========  =========
Figure                  Run 01     Run 02     Run 03
======================  =========  =========  =========
STAGING_DEPTH           8          8          16
Synthesized cells       15,690     15,690     22,443
Core area (um2)         5,467      4,014      4,014
Utilization             41.1%      57.3%      78.7%
======================  =========  =========  =========

The core was then sized from the depth-16 synthesis area with the scan flops
counted (3,247 um2 at 58%), giving the 62.21 x 95.04 um outline used from
run 04 on. Depth 16 stays, since it brings the partition (22,630 cells at
synthesis) nearest the estimate.
