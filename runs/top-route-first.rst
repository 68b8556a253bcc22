Top global and detailed route on M2 to M7
=========================================

The top was routed after the clock stage with signals on M2 to M7, M1 for
pin access only, and M8 and M9 left to the supply mesh. Over the tiles only
M7 is free, so the spine carries the top's wiring: the fabric channels
between the spine ends and the attach stages, the drain and status buses to
the histogram, and the SRAM pins around the accumulator.

Congestion
----------

A first global route, at 0.25 on M4 and 0.15 on M6, ended with six gcell
edges over the adjusted capacity, all of them on the horizontal layers:

::

   M2     700363   166581   23.78%    1 /  0 /  4
   M4    1116948   298544   26.73%    1 /  0 /  1
   M6     974249   188637   19.36%    1 /  0 /  1
   M5    1464260    56045    3.83%    0 /  0 /  0
   M7    1847709    29431    1.59%    0 /  0 /  0
   [INFO GRT-9011] Tightest area (290.7, 107.2) (293.0, 109.4) um: 101% of what detailed routing can fill

A demand map made from the route guides put the horizontal load in two
bands along the tiles' pin edges, where the attach registers stand, and
around the accumulator and the pin edges of the SRAMs; the middle of the
spine and all vertical layers stayed light. M4 and M6 were given more
tracks (0.20 and 0.10). The route of the final revision then left three
gcell edges one track over the adjusted capacity, all with free tracks,
and no edge over its real capacity:

::

   Total    7606637   876735   11.53%    2 /  0 /  5
   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (245.1, 108.3) (247.4, 110.6) um: 98% of what detailed routing can fill

Trials at 0.45 and 0.40 on M2 moved the last edges but did not remove
them, so the settings were kept.

Repair and detailed route
-------------------------

Repair on global routes inserted 3,905 buffers on 3,890 nets while the
router reported 4,934 nets into or over the tiles as needing sharper edges,
which no limit of the design asks for, and padded 78 hold ends. Detailed
route converged in seven iterations (1,733, 392, 111, 12, 7, then 0
violations). Extraction then read 6 ps less hold at FF than the global
routes, -1.7 ps on three ends of one register, so the route stage now
repairs on extracted wires with the same 4 ps hold margin; that added 6
hold buffers and routed clean.

.. table:: Top through the routing stages

   ============================  ========  ==========  ========  ========
   Figure                        Tree      Global      Detailed  Final
   ============================  ========  ==========  ========  ========
   Setup WNS, SS (ps)            +16.3     +37.6       +39.3     +39.3
   Hold WNS, all scenes (ps)     +10.0     +4.4        +4.3      +4.3
   Overflow (gcell edges)                  3           0         0
   Router violations                                   0         0
   Cells placed                  38,435    42,604      42,610    42,610
   Cell area (um2)               5,815.4   6,153.8     6,154.3   6,154.3
   ============================  ========  ==========  ========  ========

Cells placed leave out fillers, taps, the tiles and the SRAMs; 2,196 of
them are hold buffers. The global and detailed figures are on estimated
and extracted wires.

Final files and GDS
-------------------

The final stage fills every row with plain fillers and writes the database,
DEF, netlist, SPEF and one SDC per mode. The GDS merge
(``make BLOCK=jlte_top top-gds``) streams the final DEF with the kit cells'
layouts, reads the tile's own GDS over the abstract that the DEF drew from
the tile's LEF, and leaves ``fakeram_256x64`` an empty cell, since the kit
has no layout for it. The merge fails when a placed cell has no layout
file, and was seen to fail without the tile's GDS:

::

   top_stream_gds: 1 placed cells have no layout file, such as jlte_tile
   top_stream_gds: jlte_tile placed 8 times, 384234 instances inside
   top_stream_gds: 1792 pin shapes drawn on their metal

On ASAP7 the pin shapes are on datatype 251 and the metal on datatype 0,
so the top's pins are copied from 251 to 0; the tile's GDS comes with its
pins already drawn. The kit has no antenna rules and no diode cell, and the
antenna check found nothing. Crosstalk was not analysed.

Flat timing
-----------

``make BLOCK=jlte_top flat-timing`` reads both levels' final netlists in
the router, links the top with the hierarchy kept, reads the top's SPEF
and the tile's under each of its eight instances, and times functional
mode at SS and FF. All loaded nets were annotated; 47 unloaded carry
outputs of adder cells had no wire.

::

   setup slow wns     39.3 ps
   hold  slow wns     17.4 ps
   hold  fast wns      4.6 ps
   setup slow into   tiles wns    116.4 ps
   hold  fast into   tiles wns     55.6 ps
   setup slow out_of tiles wns    147.9 ps
   hold  fast out_of tiles wns     25.1 ps

The check was seen to fail on a tile SPEF cut after 200 nets (179,584
loaded nets without parasitics). The worst paths lie inside the top, and
those across the tile boundary keep over 25 ps of hold at FF. Most of the
2,196 hold buffers stand before the fabric port registers (396 chains at
their D pins), whose inputs have a minimum delay of 0 from the mean clock.

The wider supply mesh of the sign-off record rebuilt the top from the
floorplan on. Routed with the same settings, it read +29.4 ps of setup and
+4.0 ps of hold, with 42,183 cells placed (2,183 of them hold buffers) and
6,123.5 um2 of cell area, and routed clean; flat timing then read +29.4 ps
of setup at SS and +4.1 ps of hold at FF.
