Release 2.0, signed off
=======================

The release bars of the sign-off command were run on the compact top's
configuration in the folder of the clean build of commit 3f9ec46 (run
``clean-signoff-2.0``) on 8 cores, and ``make handoff`` gathered the views
of all three releases in the same folder. Releases 1.0 and 1.1 keep their
release runs of the clean build of commit 70318bd (run ``release-1.1b``),
since their layouts in this folder equal their digests.

Release run
-----------

::

   signoff run signoff/jlte_top_compact.toml --release -j 8 --out build/signoff/jlte_top_compact.release
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults                                                  (1,695 s)

The report marks the run as a release run with nothing left unrun
(``"release": true``, ``"not_run": []``). The levels check read the tile
ECO's run of the same build, and the goals of release 2.0 passed::

   pass jlte_tile: build/signoff/jlte_tile_stop/report.json says PASS
   bench_iteration_cycles 25 (at most 25)
   die_area_um2 91371 (at most 92000)
   placed_cells 27688 (at most 30000)
   setup_slack_ns 0.061579 (at least 0.015)
   hold_slack_ns 0.012332 (at least 0.003)
   power_mw 58.491 (at most 59.15)

Every figure equals that of the compact configuration's run in the clean
build: setup +61.6 ps at SS, hold +12.3 ps at FF, 27,688 own cells placed,
58.49 mW, worst top drop 5.82 mV (0.92%, an estimate), mutants 30 of 30 and
18 of 20 (survivors 95 and 101, as in release 1.1), line and branch
coverage 99.7% and 99.2%, 24 of 24 gate-level runs. The mutant check took
most of the time (from 816 s to 1,652 s of the run). The layout check ran
its deck on 191 of the die's 952 windows, as in the clean build.

Releases 1.0, 1.1 and 2.0 are now all signed off by the command: 1.0 and
1.1 by run ``release-1.1b``, 2.0 by this run, in the folders of clean builds
whose layouts equal the digests in ``signoff/``.

Hand-off
--------

``make handoff`` (751 s, exit 0) gathered the views of the three releases
in ``build/handoff/release-1.0``, ``release-1.1`` and ``release-2.0``, 30
files each. Compared with the hand-off of run ``release-1.1b`` by
``scripts/layout_digest.py`` (GDS with their dates read as zeros, every
other file byte for byte), all 60 files of releases 1.0 and 1.1 are the
same, the virus activity files included.

Release 2.0's tile files equal release 1.1's, except the two IR maps,
whose titles name release 2.0: the two pictures differ only in a box of
about 13 by 8 pixels around that label.

The top's three view sessions printed their own worst slacks, which are no
sign-off figures (integration notes, section 2)::

   views: 7_final at SS, setup -1212.0 ps, hold 8.1 ps
   views: 7_final at TT, setup -535.3 ps, hold -3.3 ps
   views: 7_final at FF, setup -172.7 ps, hold -4.8 ps

A session of the same constraints on the compact top's final database,
with ``report_checks`` in place of the model writer, named the paths. At
SS the worst is ``scan_en`` into tile 2's ``scan_en`` pin at the core
clock, behind 11 buffers in series, which sign-off times only in shift
mode at the 10 ns shift clock. At FF the worst hold is ``axi_wdata[9]``
into ``u_axi_slave.access_wdata[9]`` with an ideal driver and a minimum
input delay of 0 (-4.8 ps; ``axi_wdata[5]`` -4.1 ps and ``axi_wdata[1]``
-2.5 ps next), the same kind of path as release 1.1's -9.1 ps at
``axi_wdata[31]``. Sign-off meets both with its buffer driver, and the FF
model's hold arcs carry the requirement to the chip.

Not run here: the release bars of releases 1.0 and 1.1 (run
``release-1.1b``). CI (``.ci/run``) passed afterwards from a fresh clone of
commit d5c1ea7, which adds this record, with an empty HOME, in 745 s.
