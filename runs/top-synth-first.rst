Top synthesis with the tile as a black box
==========================================

The top was synthesized at the slow corner with the tile kept as a black
box and the four SRAMs mapped to the kit's fakeram_256x64. A second run
kept the top's units as modules so that each could be counted. The counts
are before the scan swap, port buffers and repair, and come from the RTL as
it stood at the final placement.

.. table:: Cells per unit (hierarchical synthesis)

   ==================  =========  ======  =========
   Unit                Instances  Cells   Area (um2)
   ==================  =========  ======  =========
   Attach stage        8           7,944   1,270.5
   Fabric port stage   8           6,456   1,039.0
   Histogram           1           6,127     925.4
   Registers           1           1,846     327.7
   MBIST               1             417      46.2
   Feedback            1             415      51.9
   AXI slave           1             336      48.2
   Run control         1             274      37.6
   SRAM wrappers       4             234   2,084.9
   Broadcast           1             154      22.4
   Command             1             104      15.3
   Reset               1              58       9.2
   TAP register        1              46       7.3
   Clock divider       1               9       1.3
   Top level           1              17       0.5
   Total                          24,515   6,582.5
   ==================  =========  ======  =========

The flat synthesis of the flow gives 23,986 cells, 8,601 of them
registers, and 6,535.7 um2 with the SRAMs. The first synthesis of an
earlier RTL revision, without clock gates in the spine stages, gave 31,404
cells and 7,398.4 um2. Both stay under the 42,000 cells that the
specification's size of 28,000 allows a synthesized netlist.

The attach and fabric port stages hold 60% of the cells, close to the
plan's estimate of 9,500 cells before buffers for the spine stages.
