Release 1.1
===========

.. note::

   Correction: the item on which the ECO configurations failed was the
   testbench's thirteenth run, which the sign-off command's documented
   rules do not allow, not a fault of the command. The testbench now has
   twelve runs (run ``bench-twelve-runs``), and the release runs of run
   ``release-1.1b`` replace these. This record stays as it was written.

The release bars of the sign-off command were run on all four
configurations in the folder of the clean build of commit ed75d70 (run
``clean-signoff-1.1``), one configuration at a time on 8 cores, and
``make handoff`` gathered the views of both releases in the same folder.

Release runs
------------

::

   signoff run signoff/jlte_tile.toml --release -j 8 --out build/signoff/jlte_tile.release
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults                                          (12 minutes)

   signoff run signoff/jlte_top.toml --release -j 8 --out build/signoff/jlte_top.release
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt,
   faults                                                           (29 minutes)

   signoff run signoff/jlte_tile_stop.toml --release -j 8 --out build/signoff/jlte_tile_stop.release
   FAIL  design       13 of 14 items passed, 68 s
   SIGNOFF FAIL jlte_tile_stop (not signed off): 28 passed; failed: design; not
   applicable: macros, antenna, rebuilt, levels, faults             (13 minutes)

   signoff run signoff/jlte_top_stop.toml --release -j 8 --out build/signoff/jlte_top_stop.release
   FAIL  design       13 of 14 items passed, 133 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail jlte_tile: build/signoff/jlte_tile_stop/report.json says OPEN
   SIGNOFF FAIL jlte_top_stop (not signed off): 29 passed; failed: design,
   levels; not applicable: antenna, rebuilt, faults                 (31 minutes)

Release 1.0 passes the release bars again, with figures equal to those of
the clean build. The ECO configurations fail them on one item, the one
open in ``signoff/pending``: the sign-off command takes at most twelve bench
runs, release 1.1 has thirteen, and a release run allows nothing open. The
top's levels check fails with it, since it reads the tile ECO's whole run,
which ends OPEN on the same item.
Every other check of the ECO configurations passes in the release runs,
with the figures of the clean build. Release 1.1 is therefore not signed
off by the command; the README lists the item.

Hand-off
--------

``make handoff`` (9.5 minutes, exit 0) gathered every view of both releases
in ``build/handoff/release-1.0`` and ``build/handoff/release-1.1``. It
rebuilt no layout and wrote the ECO top's LEF and timing models from its
final database, one session a corner. Release 1.0's files have the sizes of
run ``release-1.0``.

.. table:: Hand-off views of both releases, sizes in bytes (``same``: equal byte for byte)

   ===============================  ===========  ===========  =======
   file                             release 1.0  release 1.1
   ===============================  ===========  ===========  =======
   ``jlte_tile.gds``                37,876,250   37,913,654
   ``jlte_tile.lef``                375,416      375,520
   ``jlte_tile.v``                  3,064,789    3,066,456
   ``jlte_tile_{SS,TT,FF}.lib``     762,048      762,189
                                    757,969      757,992
                                    777,687      777,813
   ``jlte_tile_*.spef`` (one        24,753,552   24,795,794
   extraction)
   ``jlte_tile_func.sdc``           159,562      159,562      same
   ``jlte_tile_shift.sdc``          159,522      159,522      same
   ``jlte_tile_pin_order.txt``      4,623        4,623        same
   ``jlte_tile_virus.saif``         9,552,462    9,557,113
   ``jlte_tile_ir_{VDD,VSS}.png``   12,153       12,253
                                    12,025       12,048
   ``jlte_top.gds``                 140,102,242  140,235,266
   ``jlte_top.lef``                 4,827,709    4,829,107
   ``jlte_top.v``                   3,818,705    3,825,436
   ``jlte_top_{SS,TT,FF}.lib``      3,536,054    3,536,085
                                    3,374,684    3,375,320
                                    3,487,187    3,487,178
   ``jlte_top_*.spef`` (one         45,885,054   46,036,845
   extraction)
   ``jlte_top_func.sdc``            786,104      786,104      same
   ``jlte_top_shift.sdc``           785,287      785,287      same
   ``jlte_top_mbist.sdc``           786,336      786,336      same
   ``jlte_top_virus.saif``          87,593,629   87,647,842
   ``jlte_top_ir_{VDD,VSS}.png``    14,200       14,151
   (estimates)                      13,833       13,867
   ===============================  ===========  ===========  =======

Between the two releases the LEFs of both levels have the same size, the
same pins (337 in the tile's LEF, 1,792 in the top's, supplies included)
and the same pin shapes; only their obstructions differ, by the ECO's
wires. The timing models of each corner have the same pins (335 and 1,790)
and the same arcs (530 and 2,436), and differ in their delays. Both
releases' virus windows run from 3,459 to 6,263 ns. The maps of release 1.1
were drawn from the ECO configurations' sign-off runs by ``make
ir-maps-stop`` in the clean build, with the same worst drops as release
1.0's.

The view sessions of the top printed the same worst slacks in both
releases (setup about -905 ps at SS from ``scan_en`` into the tiles, hold
-9.1 ps at FF at ``axi_wdata[31]``), which the Jonkoping-LTE integration
notes, section 2, explain; they are no sign-off figures.

Not run
-------

The Murphi models were not run for the release. The three SPEF files of
each level are one extraction, since the kit has one rule file. The
project's clock reports were not run on the ECO layouts (run
``clean-signoff-1.1``).
