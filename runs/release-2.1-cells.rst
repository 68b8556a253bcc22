Release 2.1: the cell goal on the mended sources
================================================

Release 2.1's layout of the mended sources placed 27,926 own cells
against its goal of 27,000 (run ``signoff-window``). This run found the
cause in the repair on global routes, laid the top out again with one
change, and signed off the new layout whole with ``--record``, together
with release 2.0's top as a release run under its restated power goal.
Every build ran at 8 threads in this session's build folder, and the
layouts of releases 1.0 to 3.0 were built again with the new scripts.

Cause
-----

The cells of both layouts were followed through the stage netlists with
``scripts/cell_origins.py``. The clock tree stage added the same cells
in both. The excess came from the global route stage, which added 1,488
cells and removed 204 of the synthesized ones:

::

   Kind                  2_floorplan  3_place  4_cts  5_grt  6_route  7_final  cells
   setup buffers                   0        0    188    444        0        0    632
   setup logic                     0       60      0    890        0        0    950
   hold buffers                    0        0   1788    154       15        0   1957

Release 2.1 keeps 20 ps of setup in hand on global routes. After the
global route one end, ``u_mbist.fail[1]``, stood at 18.4 ps, 1.6 ps under
the margin, and for it the repair ran its full pass, which sizes every
cell together and also changes paths that meet the margin. The pass
resized 1,040 cells (754 up), added 463 buffers, rebuilt 351 cones of
logic into 890 cells, and lifted setup to +58.4 ps, 38 ps more than the
margin asks.

Fix
---

The repair on global routes now changes only the cells of the paths
under the margin (``flow/jlte_top/grt.tcl``, commit 6e27739). No other
release keeps a margin there, so their layouts are unchanged. On the
same end it resized 3 cells and swapped the pins of one, and setup stood
at +31.0 ps.

The routed database then read +34.5 ps of setup. The power recovery
resized 2,259 cells, 1,736 of them down and 487 to another threshold,
and lifted setup to +42.2 ps, so it was kept. On the earlier layout it
had been taken back, since from +71.6 ps it left 44.2 ps against its
45 ps floor. The 8 ps repeat of the routed hold repair added 9 hold
buffers.

Results
-------

The table gives both layouts. Sign-off figures come from the whole runs
(``signoff-window`` before, this run after), power over the virus window
at SS, and the top's figures rest on the SRAM power figure and are
estimates.

.. table:: Release 2.1 before and after (runs ``signoff-window`` and ``release-2.1-cells``)

   ==========================================  ======================  ======================
   figure                                      before                  after
   ==========================================  ======================  ======================
   own cells placed                            27,926                  26,795
   setup buffers, setup logic                  632, 950                190, 61
   hold buffers, clock tree buffers            1,957, 695              1,956, 695
   own cell area                               4,382.7 um2             4,215.2 um2
   flow setup after global route repair        +58.4 ps                +31.0 ps
   flow setup and hold, final                  +71.6 ps, +8.1 ps       +42.2 ps, +8.1 ps
   sign-off setup at SS, hold at FF            +77.8 ps, +7.6 ps       +46.8 ps, +7.3 ps
   flat timing, setup at SS, hold at FF        +29.9 ps, +8.1 ps       +29.9 ps, +8.1 ps
   virus power, whole and own                  63.55 mW, 7.10 mW       63.49 mW, 7.04 mW
   clock, sequential, combinational groups     2.448, 3.953, 0.695 mW  2.446, 3.927, 0.670 mW
   static IR at the virus load, VDD and VSS    0.93%, 0.80%            0.93%, 0.80%
   sum of both levels, 1.25 times the load     1.42% VDD, 1.22% VSS    1.42% VDD, 1.22% VSS
   clock skew, mean insertion at SS            38.6 ps, 478 ps         40.7 ps, 479 ps
   ==========================================  ======================  ======================

The layout meets every goal of its limits, the cell goal among them:

::

   PASS  goals        7 of 7 items passed, 0 s
   placed_cells    26795 (at most 27000)
   own_power_mw    7.0425 (at most 7.11)
   power_mw        63.4917 (at most 63.94)
   SIGNOFF PASS jlte_top_lp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing's worst setup path lies inside a tile (``count_token`` to a
sequencer's ``current_slot``, +29.9 ps) in both layouts. Its worst path
of the top's own now runs through the histogram's adder
(``u_histogram.tile_count[135]`` to ``u_histogram.g_total[4].ring[85]``)
at +30.4 ps, where the flow's last session reads +42.2 ps. On the earlier
layout flat timing and the flow both read +71.6 ps at the top's worst
path. These two figures come from the flat timing script run once more
from a scratch copy that also reports the top's own paths. Every own check of release 2.1 passes: scan shift through the 8
chains of both levels, the four-state reset, the clock report, flat
timing, the threshold-voltage share at every stage and the IR hot spots
(none, ``u_sram3`` at 5.86 mV, 0.12 mV under the floor).

Release 2.0
-----------

Release 2.0's power goal now stands at release 1.1's power over the
virus window, 64.87 mW (run ``signoff-sram-m7``). Its unchanged layout
gives SIGNOFF PASS as a release run, with 63.94 mW and every record
check passing.

Other releases
--------------

The new router hook changed a file that every top stage and the tiles'
ECO and release 3.0 tile stages read, so their stages were redone. Every
layout equals its digests::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests

What failed or went unchecked
-----------------------------

- The first whole runs of both tops failed their levels check, since the
  redone ECO had written release 1.1's tile GDS again with new dates:
  ``fail jlte_tile: no run of its own has judged this GDS``. Their power
  then left the eight tiles out (38.98 mW for release 2.1). The tile's
  configuration ran again (SIGNOFF PASS), and both tops ran again.
- The recorded figures come from the session build. The clean build from
  a fresh clone is recorded in run ``clean-signoff-2.1b``.
- No other change than the one above was tried, since it met the goal.
  The recovery's 45 ps floor was kept, although flat timing now reads the
  top's worst path 11.8 ps under the flow rather than 27.5 ps.
