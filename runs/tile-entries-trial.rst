Tile entry-count trial synthesis
================================

The tile was synthesized at the slow corner with the CAM entry count set
to 16, 24 and 32, once with the module hierarchy kept so that each unit
could be counted, and once flat as the flow builds it. The counts are
before the scan swap, port buffers and repair.

.. table:: Cells per unit by CAM entry count (hierarchical synthesis)

   ====================  =======  =======  =======
   Unit                  16       24       32
   ====================  =======  =======  =======
   CAM                   4,651    6,926    9,195
   Bin counters          4,040    4,068    4,119
   Sequencers (4)        3,228    3,224    3,222
   LFSRs (4)             223      298      297
   Fabric port           915      912      910
   Configuration port    766      766      764
   Tile control          674      668      669
   Capture               438      438      442
   Arbiter               47       48       47
   Tile top level        57       59       56
   Total                 15,289   17,623   19,977
   Registers             5,575    6,655    7,735
   Area (um2)            2,610.0  3,052.5  3,494.9
   ====================  =======  =======  =======

.. table:: Flat synthesis of the flow

   ==========  =======  =======  =======
   Figure      16       24       32
   ==========  =======  =======  =======
   Cells       14,730   17,127   19,348
   Area (um2)  2,581.8  3,029.1  3,468.0
   ==========  =======  =======  =======

Each entry adds about 290 cells and 135 registers, nearly all in the CAM.
Placement brings the tile at 32 entries to 21,093 cells, so even the top
of the range stays about 12% under the estimate of 24,000 cells. The entry
count closest to the estimate is therefore 32, and the estimate itself
needs correcting.

Synthesis at 16 and 24 entries was run with a parameter override in a
scratch build only. The counts are of the RTL as it stood at this run;
earlier revisions gave up to 2,000 cells more at the same count.
