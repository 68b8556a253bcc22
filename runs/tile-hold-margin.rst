Tile hold margin for flat timing at the top
===========================================

The first routed tile met hold at sign-off by 5.6 ps at the fast corner.
Flat timing across the hierarchy has read hold inside a block 4 to 6 ps
worse than the block alone, because the top's wires and clock arrive at
the tile's pins with their own delays, so that margin would leave the top's
flat timing with about nothing. The worst hold paths are scan chain links
between neighbouring CAM registers (``u_cam.g_entry[26].mask_low_q[1]`` to
``u_cam.g_entry[19].value_high_q[31]``), where a flop's output feeds the
next scan input directly.

The hold margin of timing repair, at the clock tree and again on the
global routes, was raised from 6 to 10 ps. Nothing else changed, and the
tree came out as before (339 buffers, skew 17.8 ps).

.. table:: Tile before and after the larger hold margin

   ===============================  ============  ============
   Figure                           Margin 6 ps   Margin 10 ps
   ===============================  ============  ============
   Hold buffers, clock tree stage   652           910
   Hold buffers, global route       343           539
   Cells placed                     22,353        22,807
   Cell area (um2)                  4,418.0       4,453.0
   Utilization                      61.6%         62.1%
   Global route usage               26.9%         26.9%
   Router violations                0             0
   Flow setup / hold, final (ps)    +40.7 / +6.3  +41.3 / +8.9
   Sign-off setup / hold (ps)       +48.6 / +5.6  +50.9 / +8.7
   Clock skew, SS / FF (ps)         14.1 / 13.6   14.8 / 13.4
   ===============================  ============  ============

The larger margin cost 0.8% of cell area and no setup slack. The rebuilt
tile was byte for byte the same DEF on a second build from synthesis. Flat
timing of the top with the tile's netlist and parasitics was not run here;
it belongs to the top's own checks.
