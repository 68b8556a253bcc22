Tile global and detailed route on M2 to M6
==========================================

A first global route of the tile after the clock tree, at the platform's
flat adjustment of 0.25 on M2 to M6, closed without overflow:

::

   Layer         Resource        Demand        Usage (%)
   M2              147781         24619           16.66%
   M3              259676         73526           28.31%
   M4              195778         65100           33.25%
   M5              179232         36728           20.49%
   M6              111000         30342           27.34%
   [INFO GRT-9011] Tightest area (106.0, 16.0) (108.3, 18.2) um: 88% of what detailed routing can fill

A map of the route guides by gcell and layer put the tightest gcells of M3
and M4 over the bin counters at the east end (x from 103 to 125 um), where
32 saturating counters with their read-and-clear multiplexers sit, and
showed M5 and M6 far from full between their straps. The layout picture
of the placed tile was read for the same places; the picture of the routed
tile shows its densest wiring there and in the band of port registers
along the north edge. The adjustments
were therefore set to keep half of M2 for pin access beside the rails and
to give the upper layers more room: 0.50, 0.30, 0.25, 0.15 and 0.15 on M2
to M6.

Global route then closed at 26.9% usage with no overflow, its tightest
gcells at 86%, and repair on the global routes kept setup at +27.7 ps with
hold at +7.9 ps. Timing being met and overflow nil, detailed route ran on
M2 to M6 with M1 for pin access only, and converged in six iterations:

::

   [INFO DRT-0199]   Number of violations = 2032.
   [INFO DRT-0199]   Number of violations = 385.
   [INFO DRT-0199]   Number of violations = 133.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations

The first run of the route stage stopped after a clean route, because it
read the violation count from a command that returns none; the stage now
counts the markers of the router's own check report, which a one-iteration
trial route showed to list 1,092 markers.

.. table:: Tile through the routing stages

   ============================  ========  ==========  ========  ========
   Figure                        Tree      Global      Detailed  Final
   ============================  ========  ==========  ========  ========
   Setup WNS, SS (ps)            +32.0     +27.7       +40.7     +40.7
   Hold WNS, FF (ps)             +6.9      +7.9        +6.3      +6.3
   Overflow                                0           0         0
   Router violations                                   0         0
   Cells placed                  22,010    22,353      22,353    22,353
   Cell area (um2)               4,391.4   4,418.0     4,418.0   4,418.0
   ============================  ========  ==========  ========  ========

The global and detailed figures are on estimated and extracted wires. The
final stage adds plain fillers in every gap (no decap cells, which could
break spacing to wires placed before them), writes the DEF, netlist, SPEF
and SDC, and streams the GDS with the cells' layouts through KLayout. The
kit has no antenna rules and no diode cell, so the antenna check found
nothing and nothing was repaired. Crosstalk was not analysed.
