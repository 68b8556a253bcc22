Release 1.1, signed off
=======================

The release bars of the sign-off command were run on all four
configurations in the folder of the clean build of commit 70318bd (run
``clean-signoff-1.1b``), one configuration at a time on 8 cores, and ``make
handoff`` gathered the views of both releases in the same folder.

Release runs
------------

::

   signoff run signoff/jlte_tile.toml --release -j 8 --out build/signoff/jlte_tile.release
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults                                          (733 s)

   signoff run signoff/jlte_top.toml --release -j 8 --out build/signoff/jlte_top.release
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults                                                           (1,911 s)

   signoff run signoff/jlte_tile_stop.toml --release -j 8 --out build/signoff/jlte_tile_stop.release
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna,
   rebuilt, levels, faults                                          (749 s)

   signoff run signoff/jlte_top_stop.toml --release -j 8 --out build/signoff/jlte_top_stop.release
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt,
   faults                                                           (1,883 s)

Each report marks the run as a release run with nothing left unrun. The
top ECO's levels check reads the tile ECO's run of the clean build::

   pass jlte_tile: build/signoff/jlte_tile_stop/report.json says PASS

Every figure equals that of the clean build: setup +51.0, +25.9, +35.5 and
+25.9 ps at SS, hold +8.7, +3.8, +9.5 and +3.8 ps at FF (tile, top, tile
ECO, top ECO). Release 1.0 and release 1.1 are signed off by the command.

Hand-off
--------

``make handoff`` (631 s, exit 0) gathered every view of both releases in
``build/handoff/release-1.0`` and ``build/handoff/release-1.1``. Compared
with the hand-off of run ``release-1.1`` (GDS with their dates read as
zeros, every other file byte for byte), 58 of the 60 files are the same:
all of release 1.0, and every GDS, LEF, Liberty view, netlist, SPEF, SDC,
pin order and IR map of release 1.1. The top's view sessions printed the
same slacks as in run ``release-1.1`` (FF hold -9.1 ps in both releases,
with an ideal driver, as the integration notes, section 2, explain).

The two files that differ are release 1.1's virus activity files
(``jlte_tile_virus.saif``, ``jlte_top_virus.saif``), with the same window
(3,480 to 6,250 ns). They come from the patched bench's virus run in the
four-state simulator, on the ECO netlists. That simulator gives each
process that a ``fork`` starts a random generator of its own, as the
SystemVerilog standard's thread stability asks, so the virus run, which
now runs in a fork, draws other random values there than before. A
two-line trial shows it: after ``$urandom(5)`` the first two draws are the
same in Verilator with and without a fork, and differ in the four-state
simulator. Verilator, which the sign-off command's bench, coverage,
mutant and gate-level checks use, keeps one stream. The sign-off power
figures of the ECO configurations, from the command's own virus run, are
those of run ``clean-signoff-1.1`` (2.67 mW and 59.15 mW at SS).
