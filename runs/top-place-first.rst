Top placement: drain registers, scan budgets and repair
=======================================================

The first placement of the top fenced every register of each attach stage
into a 5.4 um band in front of its tile and timed it at SS with ideal
clocks, 5% derates and 28 ps of setup uncertainty.

::

   setup_wns_ps -399.3
   setup_tns_ps -68625.2
   u_attach0.spine_drn_data[0] -> u_histogram.dropped_total[13]   -339.0 ps
   u_tile7 (scan_out[0]) -> scan_out[0]                           -395.3 ps

Cause
-----

The histogram and run control read the drain and status registers of all
eight attach stages in one cycle at the centre of the spine. Fenced in
front of tiles 0, 3, 4 and 7, those registers were up to 270 um away, and
the drain data then passed 450 ps of wire before a 32-bit saturating add.
The tile's own outputs reach the attach stage well inside their budget of
330 ps, so the slack lay on the tile side of these registers. The scan
output paths came from the fabric ports' budget of 470 ps, which the
first constraints gave the scan ports in every mode, although they carry
no data outside shift.

Fix
---

The drain and status registers of the attach stages are left out of the
fences, so that timing-driven placement puts them toward the centre. The
scan ports get a nominal 50 ps outside the block in the functional modes
and half the shift period in shift. Placement ends with a setup repair.
The top's scan flops are stitched behind tile 7, so that no tile pin
changes its driver.

.. table:: Placed top before and after

   ============================  =========  ========  =======
   Figure                        First      Drain     Final
   ============================  =========  ========  =======
   Setup WNS (ps)                -399.3     -395.3    +15.9
   Setup TNS (ps)                -68,625.2  -6,757.4  0.0
   Hold WNS (ps, ideal clocks)   +34.7      +35.7     +24.2
   Global placement overflow     0.097      0.097     0.095
   ============================  =========  ========  =======

The final column is the RTL revision of the final synthesis (38,726 cells
placed, 8,601 flops, 5,930 um2 of cells, no SLVT cell). Without the setup
repair the totals of the histogram (``u_histogram``) missed by 73 ps, from
the 32-bit saturating add alone, and the scan link from tile 3 to tile 4,
which the RTL runs across the die, by 10 ps. Shift mode has +766 ps and
MBIST mode the functional +15.9 ps. The clock tree, routing and the fast
corner were not run.
