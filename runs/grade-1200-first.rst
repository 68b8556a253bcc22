First build of release 3.0, the 1.2 GHz grade
==============================================

Both levels of release 3.0 were built in the working build folder with 8
threads, from release 1.1's RTL at a core clock of 833 ps: the tile by
``make tile-1200`` and the top by ``make top-1200``, then signed off with
``signoff/jlte_tile_1200.toml`` and ``signoff/jlte_top_1200.toml`` and
checked by ``make own-checks-1200``. The layouts of commit 72a2a95 are
recorded in ``signoff/release-3.0.digests``.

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

The stages of both levels are given below, in the flow's own sessions.

=========  ======================  ======================
stage      tile setup / hold       top setup / hold
=========  ======================  ======================
placement  +45.9 ps / +20.8 ps     +64.5 ps / +36.9 ps
tree       +24.5 ps / +5.3 ps      +22.7 ps / +10.0 ps
global     +21.5 ps / +10.1 ps     +11.5 ps / +4.4 ps
route      +28.7 ps / +8.5 ps      +17.4 ps / +4.6 ps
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
