Top floorplan and flow checks
=============================

The placed top was held to its constraints in the three modes, to its
supplies and macros, and to the floorplan targets. The first runs failed:

::

   FAULT supply net VDD: PSM-0025
   Warning: There are 3 unconstrained endpoints.          (reset synchronizers)
   Warning: There are 304 unconstrained endpoints.        (u_attach*.u_request.skid_data)
   Warning: There is 1 data pin beside a clock with no clock gating check.
   [WARNING STA-0363] pin 'u_sram*.u_mbist_select/Y' not found.
   MISS 9 registers of u_attach6 are not in front of u_tile6

Causes and fixes
----------------

The top grid had no pins, so the grid check found no terminals; the M9
straps under the bumps are now the block's supply pins. The asynchronous
resets carried only their crossing bound; they now also carry a nominal
arrival of 50 ps, which the bound replaces. The tile ties 38 request bits
to 0 (bits 15:10 and 103:72), so its views have no arcs there; case
analysis carries the 0 into the skid registers. The divider's clock mux
is declared no clock gate. Repair had removed the MBIST select buffers on
which the mbist mode sets its case analysis; these cells and the clock mux
are now kept from repair. The attach registers found outside their band
stood up to 36 nm past the tile's edge after legalization; the check now
allows 1 um and two rows for it.

.. table:: Checks of the final placement

   ======================================  ======
   Check                                   Result
   ======================================  ======
   Constraints and supplies, func          pass
   Constraints and supplies, shift         pass
   Constraints and supplies, mbist         pass
   Floorplan targets of the top            pass
   Cells placed, SLVT share                38,726, 0%
   ======================================  ======

The floorplan check was seen to fail on a copy of the placement with tile 5
at R0, SRAM 0 at R0 and tile 3 moved 2 um east: it listed ten misses. The
tile flow's own floorplan check was not run on the top, since it follows
scan chains only through flops and ports, not through the tiles.
