One clean build of both releases, twelve bench runs
===================================================

``make signoff`` ran once from a fresh clone of commit 70318bd, with an
empty build folder and 8 threads for synthesis, layout and sign-off
(``PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=8``), on a machine set up as
the README's build section says. It built release 1.0 of both levels from
RTL to GDS with the tile's views and the pictures, compared release 1.0's
layouts with their recorded digests, made the functional ECO of the tile
and then of the top, compared the ECO layouts with release 1.1's recorded
digests, ran the whole sign-off of the four configurations one after the
other, then the project's own checks of both releases and the IR maps of
both releases. It took 6,152 s (103 minutes) and exited 0. The clean build
of run ``clean-signoff-1.1`` took 158 minutes, of which 40 went to the
Verilator build of the patched bench, which ``make signoff`` no longer runs
(run ``bench-twelve-runs``).

Commit 70318bd differs from commit ed75d70 of run ``clean-signoff-1.1`` in
the patch set's testbench (twelve runs, each run's task in a fork of its
own), the ECO configurations' run lists, the removed pending rows, the
top's stage scripts (the router's own commands and options called through
``tools/flow_hooks.tcl``), the digests of release 1.1 and their check, and
the clock reports of both ECO layouts among the own checks.

Later commits change documents and run records, and the rule by which make
rebuilds a Verilator model of the testbench (``mk/bench.mk``, commit
d2d7168), which only ``make sim``, ``make sim-eco`` and ``make
sim-eco-on-release`` use; ``make signoff`` and ``make ci`` run none of
them. ``.ci/run`` passed from a fresh clone of commit b4ad07c with an empty
HOME in 771 s.

Verdicts
--------

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt, faults

The release 1.0 layouts (DEF, netlist and GDS of both levels) equal those
of its own clean build (run ``clean-signoff``), and the ECO layouts equal
those of run ``clean-signoff-1.1``, so neither the testbench change nor the
scripts' hook calls moved a shape. The design check of both ECO
configurations, which ended OPEN on "13 runs (at most 12)" in run
``clean-signoff-1.1``, passes 14 of 14 items. The top ECO's levels check
reads the tile ECO's run of the same build::

   pass jlte_tile: build/signoff/jlte_tile_stop/report.json says PASS

Both releases' layouts, with the digest checks, took 6 minutes. The four
sign-off runs took about 12 (tile), 28 (top), 11 (tile ECO) and 27 (top
ECO) minutes, one after the other, and the own checks with the IR maps 17.

Sign-off figures
----------------

.. table:: Sign-off figures of the four configurations

   ==========================  ======================  ======================  ======================  ======================
   Figure                      ``jlte_tile``           ``jlte_tile_stop``      ``jlte_top``            ``jlte_top_stop``
   ==========================  ======================  ======================  ======================  ======================
   Setup slack at SS           +51.0 ps                +35.5 ps                +25.9 ps                +25.9 ps
   Hold slack at FF            +8.7 ps                 +9.5 ps                 +3.8 ps                 +3.8 ps
   Cells placed                22,891                  22,908                  34,173                  34,229
   Cells added, removed        \-                      19, 2                   \-                      63, 7
   Cells moved, resized        \-                      0, 0                    \-                      0, 0
   Nets rerouted               \-                      41 (goal 200)           \-                      157 (goal 600)
   Cell area                   4,449.5 um2             4,451.0 um2             4,982.8 um2             4,988.7 um2
   Frozen: ports, pins,        \-                      pass                    \-                      pass
   outline, placement
   Power, virus, SS            2.67 mW                 2.67 mW                 59.13 mW (estimate)     59.15 mW (estimate)
   Static drop VDD             0.20%                   0.20%                   0.95% (estimate)        0.95% (estimate)
   DRC violations              0                       0                       0                       0
   Mutants, all / control      30 of 30 / 20 of 20     30 of 30 / 20 of 20     29 of 30 / 18 of 20     30 of 30 / 18 of 20
   Line / branch coverage      100% / 100%             100% / 100%             99.6% / 99.1%           99.7% / 99.2%
   Bench runs                  12 of 12                12 of 12                12 of 12                12 of 12
   Gate-level runs             24 of 24                24 of 24                24 of 24                24 of 24
   ==========================  ======================  ======================  ======================  ======================

Every figure equals that of run ``clean-signoff-1.1``, apart from the
ECO configurations' bench and gate-level counts, which are now twelve runs
and 24 gate-level runs (each run on the synthesized and the final netlist,
from three random starts and from all ones). The top's gate-level runs
include ``+test=mbist`` and ``+test=mbist_fail`` on the final netlist. The
top's two surviving control mutants of release 1.1 are 95 and 101 again,
which change no output (Jonkoping-LTE specification, section 12.4).

Own checks
----------

.. table:: Figures of the project's own checks of release 1.1 in this build

   ===================================  ==============================================
   Check                                release 1.1 (ECO layouts, patched RTL)
   ===================================  ==============================================
   four-state reset simulation          RESET X CHECK PASS
   scan shift, tile, two- and           8 of 8 chains, 966 or 967 flip-flops, equal to
   four-state                           release 1.0's
   scan shift, top, two- and            8 of 8 chains, 8,586 to 8,595 flip-flops,
   four-state                           equal to release 1.0's
   flat timing, tiles flat              setup +18.3 ps at SS, hold +4.1 ps at FF
   tile cells, utilization, SLVT        22,908 routed, 62.08%, 0
   top cells, SLVT                      34,229 own routed, 0
   tile clock, SS                       skew 14.9 ps, mean insertion 191.3 ps
   top clock, SS                        ``clk`` skew 22.3 ps, mean insertion 411.6 ps;
                                        ``aclk`` skew 13.4 ps, mean 442.7 ps, +31.0 ps
                                        from ``clk``'s mean
   IR hot spots                         none at either level
   sum of both levels' worst drops      VDD 1.44%, VSS 1.18% at 1.25 times the virus
                                        load
   ===================================  ==============================================

The clock reports of the ECO layouts run for the first time here. Release
1.0's own checks pass with the figures of run ``clean-signoff``: tile skew
14.8 ps and mean insertion 191.3 ps at SS, top ``clk`` skew 22.2 ps and
mean insertion 411.6 ps, ``aclk`` +31.0 ps. The ECO's single new tile
flip-flop and six top flip-flops hang on existing leaf nets, and the skew
of each level differs from release 1.0's by 0.1 ps. The IR maps of release
1.1 were drawn in ``build/ir_maps_stop``.

Not run
-------

``make sim-eco`` is no longer among the own checks, since the sign-off
command runs all twelve runs of the patched bench. The release runs and the
hand-off are in run ``release-1.1b``.
