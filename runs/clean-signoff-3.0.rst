One clean build of four releases
================================

``make signoff`` ran once from a fresh clone of commit 28ddfba, with an
empty build folder and 8 threads for synthesis, layout and sign-off. It
built the tile of release 1.0 and its ECO, then the release 1.0 top with its
ECO, release 2.0's compact top and release 3.0's two levels side by side,
compared the layouts of all four releases with their recorded digests, ran
the whole sign-off of the seven configurations one after the other, the two
of release 3.0 as release runs, then the own checks of the four releases
and their IR maps. It took 200 minutes and exited 2, on the one failed
configuration below. The layouts took 15 minutes, and the seven sign-off
runs about 13, 25, 13, 25, 25, 18 and 35 minutes.

Verdicts
--------

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL jlte_top_1200 (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

Releases 1.0, 1.1 and 2.0 are signed off again on layouts equal to their
digests, now built by the shared grade scripts. Release 3.0's tile passes
its release run with the figures of run ``grade-1200-first``: +34.3 ps
setup and +5.7 ps hold, 22,748 cells at 62.29%, 3.07 mW, no SLVT cell.

Release 3.0's top
-----------------

The top's release run failed two checks::

   FAIL  drc          3 of 4 items passed, 1734 s
         fail rule/M7.W.2: 23 of 'Max. horizontal width of M7 : 640nm' at (509.34, 81.66) in jlte_top,
              (508.06, 83.14) in jlte_top, (510.76, 83.14) in jlte_top and 20 more; stock blocks have none
   FAIL  record       17 of 18 items passed
         fail wire_length_um: 4.301e+05, recorded as 4.2037e+05 (within 8.41e+03)

Every other check passed: +38.5 ps setup and +3.7 ps hold, 66.46 mW, goals,
levels, LVS, IR and 30 of 30 and 18 of 20 mutants. The DRC markers lie on
the 0.800 um M7 straps of the SRAM grids over ``u_sram2`` and ``u_sram3``,
which the grade had widened for the hot spot at ``u_sram3`` (run
``grade-1200-first``). The kit allows M7 at most 0.640 um wide, which the
flow's own checks do not see and the whole-run DRC of the working build had
not run since that change. The recorded wire length came from the top's
layout before the SRAM grid and hold margin changes, and the slack run
that renewed the slack figures left it.

The grade's M7 strap width goes back to the release width of 0.544 um,
since the M7 straps carried the least of the drop: widening them alone
lowered ``u_sram3``'s pin by 0.19 mV of 1.10 mV. ``signoff/pending`` lists
both misses until a whole run of the new layout passes.

Own checks
----------

Every own check of the four releases passed in the clean build: the
four-state reset checks, scan shift through every chain of both levels in
both simulators, cells and SLVT share (no SLVT cell at any stage of
release 3.0), the clock reports, the floorplan checks, flat timing of
releases 1.0 to 3.0, the SRAM bar vias, the port lists, and the IR hot
spots with the sum of both levels. Release 2.0's flat timing, now counted
from the top's own registers, gave +29.9 ps setup at SS and +10.2 ps hold
at FF, as before.

After the clean build
---------------------

The layout of commit 0a3e0ae, with the SRAM grids' M7 straps at 0.544 um,
was built in the working build folder and checked by single checks of the
sign-off command, each with its own output folder, and by the own checks.

=================================  ==========================  ==========================
check                              clean build (0.800 um M7)   commit 0a3e0ae (0.544 um)
=================================  ==========================  ==========================
DRC, rule M7.W.2                   23 markers                  0, drc passes
setup, hold (slack check)          +38.5 ps, +3.7 ps           +30.8 ps, +6.9 ps
hold at SS                         +24.3 ps                    +17.1 ps
``u_sram3`` VDD pin                5.48 mV                     5.47 mV, no hot spot
sum of both levels, 1.25 times     1.36% VDD, 1.05% VSS        1.36% VDD, 1.12% VSS
flat timing, setup SS / hold FF    +28.7 ps / +6.8 ps          +28.7 ps / +8.1 ps
own cells placed                   26,720                      27,501
scan shift                         8 chains of 8,595, pass     8 chains of 8,595, pass
=================================  ==========================  ==========================

The slack, routing, placement and size checks renewed the top's row in
``runs/signoff.csv`` (wire length 431,104 um). A run of the power and IR
checks alone wrote 41.77 mW, without the eight tiles' 3.07 mW each that a
whole run adds from the tile's run, so the row keeps the whole run's
66.45 mW. Not run on this layout: a whole run and a release run of
``jlte_top_1200``, and a clean build. Those remain the next step, and
``signoff/pending`` lists the two misses until a whole run passes.

``make handoff`` then ran in the clean build's folder and exited 0. It
gathered the views of all four releases, release 3.0's under
``build/handoff/release-3.0`` (34 files), from the clean build's layouts,
so release 3.0's top views there are those of the 0.800 um M7 straps.
