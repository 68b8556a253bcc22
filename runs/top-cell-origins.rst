Origins of the top's layout cells, release 1.1
===============================================

Release 1.1's top layout holds 34,229 cells of its own against 20,305 in
its synthesized netlist. This run finds where the cells that the layout adds
come from, by stage, by kind and by the nets they serve, as the baseline
against which a compact outline of the top will be judged.

It read the top builds of the clean build of commit 70318bd (run
``clean-signoff-1.1b``): release 1.0's top in ``build/jlte_top``, with its
synthesized netlist and the netlists of stages 2_floorplan to 7_final, and
release 1.1's functional ECO in ``build/jlte_top_stop``, with the patched
synthesis and the netlists of the ECO's 6_route and 7_final. The final
netlists and DEF files of both equal their recorded digests of releases
1.0 and 1.1 under the project's digest script. The earlier stage netlists
have no recorded digests. The command took 9 s::

   make cell-origins ORIGINS_BUILD=build/jlte_top ORIGINS_ECO=build/jlte_top_stop

It writes ``build/origins/jlte_top_stop.txt``. The same command without
``ORIGINS_ECO`` reads release 1.0's top alone and gives 34,173 cells.

Method
------

Cells are counted as the project's cell report counts them, without taps,
fill, tiles and SRAMs, and followed by instance name from one netlist to the
next. A cell takes the stage of the first netlist that holds it, and its
kind from the name that the router or the ECO script gave it. The names
found in these builds are listed below.

.. table:: Instance names of added cells and their kinds

   ========================================  ===============================  =====================
   Names                                     Kind                             Stages
   ========================================  ===============================  =====================
   ``input*``, ``output*``                   port buffers                     placement
   a load's name and a number, tie masters   tie cells                        placement
   ``rebuffer*`` numbered before the tie     placement buffers                placement
   cells
   ``rebuffer*`` numbered after them         setup buffers                    placement
   ``remap*``                                setup logic                      placement, clock tree
   ``max_length*``, ``load_slew*``,          electrical repair                placement, clock
   ``wire*``                                                                  tree, global route,
                                                                              ECO
   ``clkbuf_*``                              clock tree                       clock tree
   ``sram_clock*``, ``divider_clock*``       script clock buffers             clock tree
   ``hold*``                                 hold buffers                     clock tree, global
                                                                              route, detailed route
   ``eco_*`` and the patched synthesis's     ECO patch                        ECO
   register names
   ``eco_shared_*``                          ECO shared buffers               ECO
   ========================================  ===============================  =====================

The script also takes ``split*`` as setup repair and ``clkload*`` and
``max_cap*`` as clock tree and electrical repair, but none of them occurs
here. Any other name of an added cell stops it with an error.

Timing-driven global placement adds buffers of its own, which stay in the
netlist, and it names them as setup repair names its buffers. The router
numbers the cells that it adds in one sequence per session, and the
placement script runs global placement, port buffering, the incremental
placement, tie repair, electrical repair and setup repair in that order.
The script therefore takes a ``rebuffer`` cell of the placement stage for a
placement buffer when its number lies below the port buffers' or between
them and the tie cells', and for a setup buffer when it lies above the tie
cells'. It fails when port buffers or tie cells are missing or a number
falls among theirs. Of the 8,110 placement buffers, 6,585 come from the
first pass and 1,525 from the incremental pass. Setup repair's buffers of a
later stage would count as setup buffers, and none occurs.

Two sources of cells cannot be told apart by name. The clock tree's own
buffers and those of its rebalancing after the SRAM leaves are added both
carry ``clkbuf_`` names, and count together as clock tree. Cells that a
stage added and removed again never reach a netlist and are not counted.

The net class of an added cell comes from its original driver and loads,
found by following its nets through other added buffers and inverters. A
top port, tile pin, SRAM pin, clock or scan pin, or a named register of a
spine stage, the broadcast, the reset unit or the SRAM wrappers gives a
class directly. Unnamed synthesized gates stand for the named ends of their
cone, ahead for a load and behind for a driver, where these are all of one
class besides scan. Clock tree and script clock buffers are clock. Of the
other cells, one whose drivers are all scan or reset sources is scan and
reset, one with a clock port or clock pin among its ends is clock, and one
whose loads are all scan pins is scan and reset. Otherwise the first of
SRAM, fabric, drain and status, broadcast, scan and reset and other among
its ends gives the class. Fabric cells also take the channel of their ends.

Scan insertion adds no cell. The floorplan stage swaps 6,866 flip-flops
for scan flip-flops in place, which changes their master only.

Cells by stage and kind
-----------------------

The cells of release 1.1's layout are given below by the stage that added
them. The floorplan and final stages of both builds add and remove no
cell, and their columns are left out.

.. table:: Cells of release 1.1's layout by stage and kind (run ``top-cell-origins``)

   ====================  =========  ==========  ============  ==============  ===  ======
   Kind                  placement  clock tree  global route  detailed route  ECO  cells
   ====================  =========  ==========  ============  ==============  ===  ======
   synthesized                                                                     20,301
   synthesized, removed  -72        -85                                       -7   -164
   port buffers          869                                                       869
   tie cells             326                                                       326
   placement buffers     8,110                                                     8,110
   electrical repair     29         1           2,018                         22   2,070
   setup buffers         492                                                       492
   setup logic           80         95                                             175
   clock tree                       502                                            502
   script clock buffers             5                                              5
   hold buffers                     1,370       117           15                   1,502
   ECO patch                                                                  40   40
   ECO shared buffers                                                         1    1
   cells placed                                                                    34,229
   ====================  =========  ==========  ============  ==============  ===  ======

The report's own lines for the stages read::

   Stage        cells  added  removed  of them added before  scan swaps  masters changed
   2_floorplan  20301      0        0                     0        6866             6866
   3_place      30210   9981       72                     0           0             4478
   4_cts        32023   1973      160                    75           0             4211
   5_grt        34158   2135        0                     0           0             2007
   6_route      34173     15        0                     0           0                2
   eco_6_route  34229     63        7                     0           0                0

   Placement buffers kept: 6585 from the first pass, 1525 from the incremental pass.
   ECO synthesis: 20305 cells, 12 not in the release's, 8 of the release's gone.

The totals reconcile as follows. Of release 1.0's 20,301 synthesized cells,
164 are gone from the layout. At placement, tie repair replaced the two
synthesized tie cells with one beside each load and setup repair rebuilt 70
gates. At the clock tree stage setup repair rebuilt 85 more, and the ECO
removed 7 that its patch left without a load. The 20,137 that remain and
the 14,092 cells that the stages added make up the 34,229 cells placed. The
ECO's synthesis holds 20,305 cells, 12 of them new and 8 of release 1.0's
gone. The layout carries that change as its own 40 patch cells and 7 removed
cells, so the 13,924 cells by which the layout exceeds the ECO's synthesis
are the 14,092 added, less the 164 removed and the 4 that the ECO's
synthesis grew by.

Cells by kind and net class
---------------------------

The 14,092 added cells are given below by kind and net class.

.. table:: Added cells of release 1.1's layout by kind and net class (run ``top-cell-origins``)

   ====================  ========  =========  =========  ====  ========  =====  =====  ======
   Kind                  fabric    drain and  broadcast  SRAM  scan and  clock  other  cells
                         channels  status                      reset
   ====================  ========  =========  =========  ====  ========  =====  =====  ======
   port buffers          831       0          0          0     3         0      35     869
   tie cells             296       0          0          0     0         0      30     326
   placement buffers     2,702     1,022      773        554   1,219     0      1,840  8,110
   electrical repair     906       293        224        56    211       0      380    2,070
   setup buffers         64        71         144        30    48        0      135    492
   setup logic           7         2          0          17    0         0      149    175
   clock tree            0         0          0          0     0         502    0      502
   script clock buffers  0         0          0          0     0         5      0      5
   hold buffers          694       0          0          96    629       0      83     1,502
   ECO patch             0         5          2          0     0         0      33     40
   ECO shared buffers    0         0          0          0     0         0      1      1
   added cells           5,500     1,393      1,143      753   2,110     507    2,686  14,092
   ====================  ========  =========  =========  ====  ========  =====  =====  ======

The fabric channels' cells are given below channel by channel. Tiles 0 and
4 stand at the west end of the spine and tiles 3 and 7 at the east end, and
the channels of tiles 1, 5, 2 and 6 run one tile pitch further along the
spine to the same ends (Jonkoping-LTE specification, section 8.2).

.. table:: Added cells of the fabric channels by channel and kind (run ``top-cell-origins``)

   =======  =======  =====  =========  ==========  =======  =====  =======  =====
   Channel  port     tie    placement  electrical  setup    setup  hold     cells
            buffers  cells  buffers    repair      buffers  logic  buffers
   =======  =======  =====  =========  ==========  =======  =====  =======  =====
   0        110      37     93         22          3        0      171      436
   1        88       37     557        125         10       2      11       830
   2        88       37     627        194         11       2      3        962
   3        131      37     60         116         7        0      179      530
   4        102      37     76         53          5        0      142      415
   5        90       37     599        153         18       1      6        904
   6        88       37     635        167         10       2      2        941
   7        134      37     55         76          0        0      180      482
   all      831      296    2,702      906         64       7      694      5,500
   =======  =======  =====  =========  ==========  =======  =====  =======  =====

What dominates
--------------

Buffers that timing-driven placement adds are the largest kind, 8,110 of
the 14,092 added cells. The fabric channels are the largest class, 5,500
cells, and their spread over the channels follows the distance to the
spine end. The four inner channels hold 3,637 cells, 2,418 of them
placement buffers, and the four end channels 1,863, with 284 placement
buffers. On the end channels the fabric port stage lies next to its ports,
and hold repair pads the short paths from the fabric inputs with 142 to 180
buffers a channel. On the inner channels the stage lies between the
attach stage and the spine end, and the long wires from the ports give that
delay. In the ECO's routed DEF the fabric port stages of channels 0, 3, 4
and 7 lie 21 to 31 um on average from their spine end, those of channels 1,
2, 5 and 6 94 to 123 um. The 831 port buffers and 296 tie cells of the
channels follow mainly from the count of ports and unread tile pins.

For a compact top whose channels leave over their own tile, the inner
channels' excess over the end channels, 1,774 cells in all or about 440 a
channel, estimates the share that the run along the spine costs. The drain and
status nets (1,393 cells) and the broadcast (1,143) run between the centre
of the spine and all eight attach stages, and the scan and reset nets
(2,110) hold the trees of scan enable, test mode and the resets and 629 hold
buffers on scan paths. None of these nets reaches a fabric port.

Not checked
-----------

No layout ran for this record. The classes rest on names and connections,
not on positions, and the DEF positions above were read once by hand and
are not in the report. A net's segment within a channel (tile to attach
stage, attach stage to fabric port stage, port stage to the ports) is not
told apart, since the unnamed gates of the skid buffers stand between the
stages. The script was tried on release 1.0's top alone, and with a renamed
hold buffer and a damaged connection in copies of the netlists, which it
stopped on. It has not yet read a compact top.
