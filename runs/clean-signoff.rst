One clean build of both levels
==============================

``make signoff`` ran once from a fresh clone of commit 88ab575, with an
empty build folder, an empty ``HOME`` and 8 threads for synthesis, layout
and sign-off (``PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=8``). It built
the tile and the top from RTL to GDS with the tile's views and the pictures,
ran the whole sign-off of the tile and then of the top, then the project's
own checks and the IR maps. It took 55 minutes and exited 0.

::

   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   make signoff exit 0

The top's levels check found the tile's run passing on the same GDS and
RTL, and both record checks found every figure within 2% of
``runs/signoff.csv``. The tile's layout equals that of run
``tile-signoff-fifth`` and the top's that of run ``top-ir-outer-sides``,
since the flow repeats exactly at a fixed thread count. The pictures in
``doc/images`` were drawn by this build.

Sign-off figures
----------------

.. table:: Sign-off figures of the clean build

   ==========================  ========================  ==========================
   Figure                      ``jlte_tile``             ``jlte_top``
   ==========================  ========================  ==========================
   Setup slack at SS           +51.0 ps                  +25.9 ps
   Hold slack at FF            +8.7 ps                   +3.8 ps
   Cells placed                22,891                    34,173
   Cell area                   4,449.5 um2               4,982.8 um2
   Die                         129.492 x 58.860 um       550.26 x 182.52 um
   Power, virus, SS            2.67 mW                   59.1 mW (estimate)
   Static drop VDD / VSS       0.20% / 0.17%             0.95% / 0.77% (estimate)
   Router markers, DRC         0, 0                      0, 0
   Mutants, all / control      30 of 30 / 20 of 20       29 of 30 / 18 of 20
   Line / branch coverage      100% / 100%               99.6% / 99.1%
   Gate-level runs             24 of 24                  24 of 24
   ==========================  ========================  ==========================

The top's gate-level runs include ``+test=mbist`` and ``+test=mbist_fail``
on the final netlist, which run March C- on all four SRAMs through the TAP
user data register, from three random starts and from all ones.

Own checks
----------

.. table:: Figures of the project's own checks in the clean build

   ===================================  ============================================
   Check                                Result
   ===================================  ============================================
   four-state reset simulation          RESET X CHECK PASS
   scan shift, tile                     8 of 8 chains, 966 or 967 flip-flops
   scan shift, top                      8 of 8 chains, 8,586 to 8,595 flip-flops,
                                        two- and four-state
   flat timing, tiles flat              setup +18.3 ps at SS, hold +4.1 ps at FF
   tile cells, utilization, SLVT        21,101 at placement, 58.41%, 0
   top cells, SLVT                      30,210 own at placement, 0
   tile clock, SS                       skew 14.8 ps, mean insertion 191.3 ps
   top clock, SS                        clk skew 22.2 ps, mean insertion 411.6 ps,
                                        aclk +31.0 ps, tiles +10.8 to +18.1 ps
   IR hot spots                         none at either level
   sum of both levels' worst drops      VDD 1.44%, VSS 1.18% at 1.25 times the
                                        virus load, against 3%
   ===================================  ============================================

Not run in this build: ``make handoff`` (run afterwards in the same clone,
see the README) and the Murphi models, which stand outside CI and sign-off.
