Tile placement with CAM registers in the edge band
==================================================

The first placement of the tile at 32 entries met timing but failed the
floorplan check:

::

   MISS pin order differs at place 193: frsp_data[8] where the order file has frsp_data[7]
   MISS 28 CAM registers stand in the edge band

Cause
-----

The interior region that keeps all but the port registers out of the edge
band was removed right after the first global placement, so the
incremental placement after port buffering let 28 CAM registers drift into
the band. The pin fault came from M5 pins that were pushed east, past
their neighbours, to clear the M5 straps.

Fix
---

The region now stays through the incremental placement and stops two rows
short of the band, which leaves room for legalization. An M5 pin that
would stand on a strap takes the nearest M3 track instead of moving.

.. table:: Floorplan check before and after

   ==============================  ======  =====
   Item                            Before  After
   ==============================  ======  =====
   CAM registers in the edge band      28      0
   Pins out of order                    1      0
   Setup WNS (ps)                    68.6   80.2
   Hold WNS (ps)                     18.6   21.3
   ==============================  ======  =====
