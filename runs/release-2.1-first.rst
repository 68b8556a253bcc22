Release 2.1: first builds and sign-off of the final layout
==========================================================

This run built release 2.1's top from an empty folder, held releases 1.0
to 3.0 to their digests after the release values were added, signed off
the final layout whole to write its record, and ran release 2.1's own
checks on it. Every build ran at 8 threads in a fresh clone.

Earlier releases
----------------

The release values change the top's settings, clock tree, global route,
route and final stages and merge both levels' ECO scripts, so every
stage of every earlier release was redone. A clone of commit 2dc93bd
(release values and the merged ECO script) built releases 1.0 to 3.0
from an empty folder in 12 minutes, and the same clone rebuilt them
incrementally at commit 7c1806a (budgets read on wires, the hold repeat
margin, the recovery before the repeat). Both times every layout equalled
its digests::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests

Release 2.1's layout
--------------------

The same clone built release 2.1 at commit 4cc18e0 and again at commit
e3b9af4, whose 45 ps recovery margin is the final one. Each time the DEF,
netlist and GDS equalled those of the trial layout of the same values
built beside other runs (lp4 and lp5 of run ``lp-trials``), so the flow
repeats exactly at 8 threads. ``signoff/release-2.1.digests`` holds the
files of the second build. Its floorplan and placed DEF equal release
2.0's byte for byte.

Sign-off
--------

The final layout was signed off whole with ``--record``, which wrote the
record of ``jlte_top_lp`` in ``runs/signoff.csv``. Every check passed but
one::

   PASS  slack        63 of 63 items passed, 298 s
   PASS  power        4 of 4 items passed, 532 s
   PASS  ir           2 of 2 items passed, 804 s
   PASS  mutants      2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1630 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail jlte_tile: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        7 of 7 items passed, 0 s

The tile's run that the configuration reads came from another build, whose
tile GDS carries other dates, so the levels check could not take it. The
power check then left the eight tiles out of ``power_mw`` (36.79 mW). The
recorded ``power_mw`` is that figure plus eight times the ``jlte_tile_stop``
run's 2.671 mW, 58.16 mW, written by hand. The release run of the clean
build of commit 5469821, whose levels check read the tile's run of the
same build, gave 58.1631 mW, the recorded figure (run
``clean-signoff-2.1``). A run of the tile and of the top's levels and
power checks in this clone, started to confirm it, was stopped once the
clean build had begun.

The table gives the sign-off figures of the final layout.

.. table:: Sign-off figures of release 2.1's top (run ``release-2.1-first``)

   =======================================  =====================
   figure                                   value
   =======================================  =====================
   setup at SS, every mode                  +49.5 ps
   hold at FF, every mode                   +5.0 ps
   hold at SS (functional, MBIST, shift)    +24.7, +24.7, +25.3 ps
   own power at the virus load              4.871 mW
   clock, sequential, combinational         1.876, 2.642, 0.353 mW
   own cells, cell area                     26,797, 4,213.3 um2
   mutants caught, all and control          30 of 30, 18 of 20
   line and branch coverage                 99.7%, 99.2%
   DRC markers judged                       0
   =======================================  =====================

The control mutants that survive are release 1.1's 95 and 101, listed in
the releases document with their reasons.

Own checks
----------

The own checks of release 2.1 passed on the same layout. Flat timing,
with release 1.1's tile in all eight places::

   setup slow wns     29.9 ps  tns        0.0 ps
   hold  slow wns     23.5 ps  tns        0.0 ps
   hold  fast wns      8.1 ps  tns        0.0 ps
   hold  fast from   fab_ inputs wns      8.1 ps

The clock report at SS gives 46.1 ps of skew over 6,136 registers of
``clk``, a mean arrival of 431.3 ps and ``aclk`` 6.8 ps after ``clk``.
Scan shift passes through all eight chains, 8,587 flip-flops in chain 0
and 8,595 in the others, each inverting as in release 2.0. The cell
report counts 26,797 placed cells and no SLVT cell, and the port list
equals release 2.0's. The IR check read 5.67 mV on VDD at ``u_sram3``,
since the run left the tiles' power out. The clean build's figures, with
the tiles' power, are in run ``clean-signoff-2.1``.

Not done
--------

The shift and MBIST modes were timed by sign-off only, and flat timing in
functional mode only, as for every release.
