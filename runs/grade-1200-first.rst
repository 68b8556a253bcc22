First build of release 3.0, the 1.2 GHz grade
==============================================

Both levels of release 3.0 were built in the working build folder with 8
threads, from release 1.1's RTL at a core clock of 833 ps: the tile by
``make tile-1200`` and the top by ``make top-1200``, then signed off with
``signoff/jlte_tile_1200.toml`` and ``signoff/jlte_top_1200.toml`` and
checked by ``make own-checks-1200``. The final layouts are recorded in
``signoff/release-3.0.digests`` by the commit that adds this record's last
section.

Synthesis and placement
-----------------------

Synthesis at 833 ps gave 19,408 tile cells (3,470.4 um2) and 20,563 top
cells, with regular and low threshold cells only. The first synthesis
built for area with no timed path, because synthesis may read files only
in the constraint's own folder and could not open the grade file, and it
reports a constraint line that it cannot run as a warning only. The grade
files moved to ``constraints/grades``, and the synthesis stage now fails on
such a warning (``tools/synth_log_faults.txt``).

The tile was judged at placement first. Before repair the placed paths met
833 ps by 6.3 ps by the repair's own reading, and setup repair at placement, with regular and low
threshold cells, took them to +45.9 ps at 58.60% utilization. The worst
path of each class is given below (``make tile-1200-paths``), none of which
needed a fix of its own.

================================  =========  ============
class                             placement  final layout
================================  =========  ============
reset input fan-out               +50.2 ps   +40.4 ps
expiring skew counter to the      +173.2 ps  +140.9 ps
fabric port register
final load response to capture    +45.9 ps   +65.0 ps
capture to CAM                    +52.3 ps   +78.9 ps
CAM to bin counters               +76.6 ps   +45.9 ps
drain                             +268.9 ps  +254.1 ps
any path                          +45.9 ps   +28.7 ps
================================  =========  ============

A first placement repair that could reach SLVT in one pass swapped 1,046
cells to SLVT on paths that already met. Setup repair now runs with SLVT
barred and lifts the bar only for a second pass on failing paths, which
never ran: no stage of either level holds an SLVT cell (``make
own-checks-1200``, ``vt_share``).

The stages of both levels are given below, in the flow's own sessions, for
the final layouts of both levels.

=========  ======================  ======================
stage      tile setup / hold       top setup / hold
=========  ======================  ======================
placement  +45.9 ps / +20.8 ps     +37.4 ps / +36.3 ps
tree       +24.5 ps / +5.3 ps      +18.4 ps / +10.0 ps
global     +21.5 ps / +10.1 ps     +20.3 ps / +4.3 ps
route      +28.7 ps / +8.5 ps      +32.1 ps / +4.2 ps
=========  ======================  ======================

Global route of the tile ended with no overflow, its busiest layer M4 at
33%. Detailed route left no marker at either level.

Tile hot spots
--------------

The first whole sign-off of the tile passed every check but the record of
its figures, which had no row yet. Its IR report showed two VSS hot spots,
each under one leaf clock buffer of the tree.

========================  ===================  ===================
figure                    64 registers a leaf  32 registers a leaf
========================  ===================  ===================
worst VDD drop            1.30 mV              1.36 mV
worst VSS drop            1.61 mV              1.10 mV
hot floor                 1.575 mV             1.575 mV
hot spots                 2 (VSS)              none
route setup / hold, flow  +30.1 / +8.2 ps      +28.7 / +8.5 ps
sign-off setup / hold     +37.5 / +8.4 ps      +34.3 / +5.7 ps
========================  ===================  ===================

At 1.2 GHz each leaf buffer's current is 13% higher than in release 1.1,
whose worst VSS drop was 1.08 mV. Putting the buffers on the strap pairs
next to the top's feed columns moved them up to 6.5 um and left the VSS
hot spot at the die's west edge and made a VDD one (1.77 mV), so that
change was taken back. Halving the registers under each leaf buffer halves
its current, and cleared both. The leaf size is a grade value
(``clock_leaf_sinks``), so release 1.0's tile, built again, still equals its
digests.

Top hot spot
------------

The first whole sign-off of the top passed every check but one port entry
of the configuration, ``aclk_phase`` in shift mode, which the limits give
for the functional and MBIST modes only and which the configuration now
gives at 416 ps as well. The project's IR check then found one new hot
spot: the VDD pins of ``u_sram3``, the outer SRAM of the east pair, at 6.58
mV against the top's floor of 5.985 mV, since the SRAM power for IR rises
from 5 to 5.66 mW per macro. Release 2.0's worst SRAM pin was 5.82 mV at
the same SRAM.

The SRAMs' own straps carry their current from the M4 bars to the M8 and
M9 mesh, and the grade widens them. The first attempt widened only the M7
straps, from 0.544 to 0.800 um, and lowered the pin to 6.39 mV, still hot,
so M7 carries a small part of the drop. The second widened the M5 straps
from 0.120 to 0.216 um and the M6 straps from 0.288 to 0.576 um as well,
which gives the M4 to M5 and M5 to M6 vias more cuts, and cleared it.

=======================================  ================  ================
figure                                   release widths    grade widths
=======================================  ================  ================
``u_sram3`` VDD pin                      6.58 mV           5.48 mV
``u_sram0`` VDD pin                      5.80 mV           4.62 mV
worst VSS pin (``u_sram0``)              5.67 mV           4.20 mV
hot spots                                1 (VDD)           none
sum of both levels, 1.25 times virus     1.58% VDD,        1.36% VDD,
load                                     1.34% VSS         1.05% VSS
route setup / hold, flow                 +17.4 / +4.6 ps   +32.1 / +4.2 ps
=======================================  ================  ================

The widths are grade values (``sram_strap_m5_um``, ``sram_strap_m6_um``,
``sram_strap_m7_um``), so release 2.0 keeps its own. The clean build's DRC
then found the 0.800 um M7 straps over the kit's 0.640 um limit (run
``clean-signoff-3.0``), so M7 went back to 0.544 um. With M5 and M6 alone
widened, ``u_sram3``'s VDD pins drop 5.47 mV and the worst VSS pin 4.52 mV,
with no hot spot, and the route reads +33.4 ps setup and +8.1 ps hold. The M5 width must lie on
the kit's width grid (0.024 um plus multiples of 0.096 um), and 0.240 um
stopped the floorplan.

Top hold
--------

With the grade's SRAM grid, a run of the slack check alone on the final
top (``--only slack``) read hold at FF 1.1 ps short on two ends from
``fab_rsp_data[486]`` into ``u_fabport6``, in every mode, where the flow's
session read +4.2 ps. Sign-off times each corner in a session of its own,
and the flow times both in one, which moves the fabric inputs' budgets by
the reference pin's arrival. The grade's routed hold margin became 8 ps,
so the compact top's route repeats the routed hold repair at 8 ps. The
repeat added 54 hold buffers, and the slack check then read +38.5 ps setup
and +3.7 ps hold, the figures recorded in ``runs/signoff.csv``.
