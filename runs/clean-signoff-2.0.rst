One clean build of three releases
=================================

``make signoff`` ran once from a fresh clone of commit 3f9ec46, with an
empty build folder and 8 threads for synthesis, layout and sign-off
(``PNR_THREADS=8 SYNTH_THREADS=8 SIGNOFF_JOBS=8``). It built the tile of
release 1.0 and its ECO, then the release 1.0 top with its ECO beside
release 2.0's compact top, compared the layouts of all three releases with
their recorded digests, ran the whole sign-off of the five configurations
one after the other, then the own checks of the three releases and their IR
maps. It took 7,970 s (133 minutes) and exited 0. The clean build of
releases 1.0 and 1.1 alone took 103 minutes (run ``clean-signoff-1.1b``).

Verdicts
--------

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts of all three releases took 6 minutes. The five sign-off runs
took about 11, 28, 11, 27 and 27 minutes, and the own checks with the IR
maps 25. The compact top's levels check read the tile ECO's run of the same
build, and its record check compared its figures with the rows of
``runs/signoff.csv``::

   pass jlte_tile: build/signoff/jlte_tile_stop/report.json says PASS
   PASS  record       ...
   PASS  goals        6 of 6 items passed

Release 2.0
-----------

The compact top's sign-off figures and goals are given below, with those of
release 1.1's top from the same build.

.. table:: Sign-off of the compact top (run ``clean-signoff-2.0``)

   ============================  ====================  ======================  =====================
   figure                        ``jlte_top_stop``     ``jlte_top_compact``    goal of release 2.0
   ============================  ====================  ======================  =====================
   die area                      100,432 um2           91,371 um2              at most 92,000 um2
   cells placed, own             34,229                27,688                  at most 30,000
   setup slack, SS               +25.9 ps              +61.6 ps                at least +15 ps
   hold slack, FF                +3.8 ps               +12.3 ps                at least +3 ps
   power, virus load, SS         59.15 mW              58.49 mW                at most 59.15 mW
   worst top drop, virus load    0.95% (estimate)      0.92% (estimate)        1.9%
   mutants, all and control      30 of 30, 18 of 20    30 of 30, 18 of 20
   line and branch coverage      99.7%, 99.2%          99.7%, 99.2%
   gate-level runs               24 of 24              24 of 24
   ============================  ====================  ======================  =====================

The power of both tops is mostly the SRAMs' (53.29 mW at the locked 5 mW
per macro plus each view's own), and the compact top's own logic draws
5.20 mW. The surviving control mutants are 95 and 101, as in release 1.1.

The own checks of release 2.0 passed::

   scan shift: top share 859 flip-flops a chain, SCAN SHIFT PASS in both simulators
   cells_placed      27688        slvt_share_pct    0.00
   clk   slow registers  6136  latency  371.1  380.3  394.4  skew   23.3
   aclk  slow registers   746  latency  401.5  409.7  421.2  skew   19.7
   setup slow wns     29.9 ps      hold  fast wns     10.2 ps      (flat, bounds 15 and 3)
   sram_bar_vias: 55 bars per net on each SRAM, 14 cuts each
   check-port-list: jlte_top has the same 41 ports in build/jlte_top_stop/7_final.v and build/jlte_top_compact/7_final.v
   VDD: worst 5.82 mV at u_sram3.u_ram, 0 hot spots; VSS: worst 5.02 mV, 0 hot spots
   VDD worst of each level, top 5.82 mV + tile 1.26 mV: 1.40% at 1.25 times
   VSS worst of each level, top 5.02 mV + tile 1.08 mV: 1.21% at 1.25 times

Releases 1.0 and 1.1 gave the same verdicts, figures and own-check results
as in run ``clean-signoff-1.1b``, on layouts equal to their digests.

Not run here: ``signoff run --release`` and ``make handoff``, which ran
afterwards in the same build folder (run ``release-2.0``). CI passed from a
fresh clone of commit 7c0d196 with an empty HOME in 706 s; the commits
after 3f9ec46 that the clean build did not include change documents, run
records, the README picture's make rule and the run table.
