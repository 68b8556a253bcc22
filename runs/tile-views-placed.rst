Tile views from the placed database
===================================

The top needs the tile's abstract and timing views before the tile is
routed, so the views are written by ``make BLOCK=jlte_tile views`` from the
latest stage database that exists, placement at first. Each corner is
written in a session of its own with only that corner's libraries loaded,
since with several corners loaded every view takes the slow corner's clock
to output delays.

The views read their own constraints (the core clock, margins, output load
and port budgets). They carry no driving cell, which would be counted into
every arc of the views, and no case analysis, so that the scan and test arcs
stay in the views for the top's shift mode. Without that case analysis the
scan enable paths miss the functional clock by about 330 ps, which the views
session reports and which is expected: at the top, functional mode holds
scan enable at 0 and shift mode runs at 10 ns.

.. table:: Views as written

   =====================  ===============================================
   View                   Contents
   =====================  ===============================================
   ``jlte_tile.lef``      335 signal pins on M3 and M5 along the north
                          edge as placed, VDD and VSS as the M6 straps
   ``jlte_tile_SS.lib``   SS corner, 0.63 V, 100 C
   ``jlte_tile_FF.lib``   FF corner
   =====================  ===============================================

Clock uncertainty does not enter the views (the setup table of
``cfg_all`` was the same with and without it), while the 5% derates do.
Written from the routed database with and without the driving cells, the
router's views came out alike (``sts_busy`` clock to output, ``cfg_all``
setup and hold), so the file without drivers costs nothing. The placed
database has no clock tree, so its views gave the clock pin about 985 fF
of input load and no tree latency; the views were written again after the
clock tree and after routing.
