Tile placement with portable repair of the test controls
========================================================

In functional mode scan enable and test mode are held at 0 by case
analysis, and design repair leaves nets held constant with all their
loads: scan enable reaches every one of the 7,735 scan flops and test mode
every clock gate. The first placements buffered them by an option of the
router's own. That option was replaced by plain commands, so that the
placement script keeps to OpenROAD's command set.

Fix
---

Placement lifts the case analysis on both ports for design repair and sets
it again afterwards, so both nets get buffer trees.

.. table:: Loads at the ports before and after

   ==========  ======  =====
   Port        Before  After
   ==========  ======  =====
   scan_en          2      3
   test_mode        3     11
   ==========  ======  =====

The RTL had moved on between the runs (19,348 cells after synthesis), so
the timing below is of the new revision and the change together.

.. table:: Placed tile

   ==========================  ===================
   Figure                      Value
   ==========================  ===================
   Die                         129.492 x 58.860 um
   Utilization                 58.44%
   Cells placed                21,093
   Setup WNS / TNS             +40.0 ps / 0 ps
   Hold WNS                    +18.4 ps
   ==========================  ===================

The reset input still ends the latest path, through the iteration-limit
compare of the tile control unit (+40.0 ps), followed by the iteration
counter of the same unit (+49.7 ps).
