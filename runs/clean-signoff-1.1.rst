One clean build of both releases
================================

.. note::

   Correction: the open item of this run was not a fault of the sign-off
   command. Its rules for a design allow twelve testbench runs, as does the
   architecture plan, and release 1.1's testbench had thirteen. The
   ``tool:`` rows named below were wrong and are removed; the testbench now
   has twelve runs (run ``bench-twelve-runs``), and the clean build of run
   ``clean-signoff-1.1b`` replaces this one. This record stays as it was
   written.

``make signoff`` ran once from a fresh clone of commit ed75d70, with an
empty build folder and 8 threads for synthesis, layout and sign-off
(``PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=8``), on a machine set up
only as the README's build section says. It built release 1.0 of both
levels from RTL to GDS with the tile's views and the pictures, compared
release 1.0's layouts with their recorded digests, made the functional ECO
of the tile and then of the top, ran the whole sign-off of the four
configurations one after the other, then the project's own checks of both
releases and the IR maps of both releases. It took 158 minutes and exited 0,
of which 40 went to compiling the patched bench for ``make sim-eco`` in
Verilator (one 18 MB C++ file of the model), which ran alone on one core.

The machine first lacked the imaging library of the IR maps. The first call
of ``make signoff`` stopped within a second at ``make check-prereq``::

   check-prereq: /root/.pyenv/versions/3.11.7/bin/python3 has the modules of 8 scripts
   check-prereq: scripts/ir_map.py: /usr/bin/python3 lacks the module 'PIL'
   make: *** [mk/signoff.mk:45: check-prereq] Error 1

After the README's ``apt-get install`` line the second call, recorded here,
ran from the same empty build folder.

Later commits change documents and run records, and add ``make
eco-pictures`` with its script, which ``make check-prereq`` now also
checks; none of them changes an input of a layout, a view, a sign-off run
or another own check of this build.

Verdicts
--------

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults
   SIGNOFF OPEN jlte_tile_stop (not signed off): 28 passed; open: design; not
   applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN jlte_top_stop (not signed off): 29 passed; open: design,
   levels; not applicable: antenna, rebuilt, faults

The release 1.0 layouts (DEF, netlist and GDS of both levels) equal those of
the release 1.0 clean build (run ``clean-signoff``), and so do both release
1.0 sign-off verdicts and figures.

Each ECO configuration has one open item, the same at both levels::

   fail bench/runs: 13 runs (at most 12) [open: tool: the command takes at most
   12 bench runs, ...]

The sign-off command (version 1.6d, the version of this machine, on which
the item was tried again) takes at most twelve bench runs, and release 1.1
has thirteen. The bench, gate-level, coverage and mutant checks of both ECO
configurations ran all thirteen runs and passed. The top's levels check
reads the tile ECO's whole run, which ends OPEN on that item, and is open
for the same reason ("listed at the block's level"). ``make sim-eco``
ran the thirteen runs in Verilator among the own checks and passed.

Sign-off figures of release 1.1
-------------------------------

.. table:: Sign-off figures of the ECO configurations, with release 1.0's of the same build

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
   Frozen: ports, pins,        \-                      pass, 0 changes         \-                      pass, 0 changes
   outline, placement
   Power, virus, SS            2.67 mW                 2.67 mW                 59.13 mW (estimate)     59.15 mW (estimate)
   Static drop VDD / VSS       0.20% / 0.17%           0.20% / 0.17%           0.95% / 0.77% (est.)    0.95% / 0.77% (est.)
   Router markers, DRC         0, 0                    0, 0                    0, 0                    0, 0
   Mutants, all / control      30 of 30 / 20 of 20     30 of 30 / 20 of 20     29 of 30 / 18 of 20     30 of 30 / 18 of 20
   Line / branch coverage      100% / 100%             100% / 100%             99.6% / 99.1%           99.7% / 99.2%
   Bench runs                  12 of 12                13 of 13 (count open)   12 of 12                13 of 13 (count open)
   Gate-level runs             24 of 24                26 of 26                24 of 24                26 of 26
   ==========================  ======================  ======================  ======================  ======================

The command counts 41 and 157 rerouted nets where the ECO scripts printed
43 and 149 (runs ``eco-tile-first`` and ``eco-top-first``): the command
compares the routed wires of both databases, the scripts count the nets
whose wires they destroyed. The top's gate-level runs include
``+test=mbist`` and ``+test=mbist_fail`` on the final netlist. The top's
two surviving control mutants of release 1.1 (95 and 101) change no output,
with written arguments (run ``mutants-stop``).

Own checks
----------

.. table:: Figures of the project's own checks of both releases in the clean build

   ===================================  ==============================  ==============================
   Check                                release 1.0                     release 1.1 (ECO layouts,
                                                                        patched RTL and bench)
   ===================================  ==============================  ==============================
   thirteen bench runs (``sim-eco``)    \-                              13 of 13 pass, 44.5 s of runs
   four-state reset simulation          RESET X CHECK PASS              RESET X CHECK PASS
   scan shift, tile, two- and           8 of 8 chains, 966 or 967       8 of 8 chains, the same
   four-state                           flip-flops                      lengths and polarities
   scan shift, top, two- and            8 of 8 chains, 8,586 to 8,595   8 of 8 chains, 8,586 to 8,595
   four-state                           flip-flops                      flip-flops
   chains of the ECO against 1.0        \-                              equal at both levels
   flat timing, tiles flat              setup +18.3 ps at SS, hold      setup +18.3 ps at SS, hold
                                        +4.1 ps at FF                   +4.1 ps at FF
   into and out of the tiles, SS setup  +105.3 ps, +154.5 ps            +89.4 ps, +154.3 ps
   tile cells, utilization, SLVT        21,101 at placement, 58.41%, 0  22,908 routed, 62.08%, 0
   top cells, SLVT                      30,210 own at placement, 0      34,229 own routed, 0
   tile clock, SS                       skew 14.8 ps, mean insertion    not run
                                        191.3 ps
   top clock, SS                        clk skew 22.2 ps, mean          not run
                                        insertion 411.6 ps, aclk
                                        +31.0 ps
   IR hot spots                         none at either level            none at either level
   sum of both levels' worst drops      VDD 1.44%, VSS 1.18% at 1.25    VDD 1.44%, VSS 1.18% at 1.25
                                        times the virus load            times the virus load
   ===================================  ==============================  ==============================

The ECO's own checks read the ECO layouts after routing, since the ECO has
no placement stage of its own; release 1.0's cell and utilization figures
are those at placement. The flat timing of release 1.1 reads the ECO top's
netlist and extraction with the ECO tile's in all eight places. The clock
reports were not run on the ECO layouts, whose clock trees are release
1.0's with the new flip-flops hung on existing leaf nets; the sign-off
command's clock checks of both ECO configurations pass with a skew of
14.4 ps (tile) and 253.8 ps (top, the divider flop included), as in release
1.0.

Not run in this build: ``make handoff`` and the release runs (run
``release-1.1``), and the Murphi models, which stand outside CI and
sign-off.
