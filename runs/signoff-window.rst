Sign-off of the mended releases over the virus window
=====================================================

The four RTL mends of the top (run ``rtl-reset-mends``) and the new virus
run (run ``virus-window``) changed every top and every power and IR
figure, and the specification's limits now average power over the virus
window that the virus run prints. Every top was laid out again from the
mended sources in a build folder that started empty in this session: the
tiles at commit 3a67799, whose layouts equal their earlier digests, and
the tops at commits 2cebdab and 1825159. ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_RELEASE=`` then ran at commit 8f92a6a in
the same folder, with 8 threads for the tiles and two tops at a time with
7 jobs each. It recorded the new figures in ``runs/signoff.csv``, so
releases 2.1 and 3.0 ran without the release bars. It is not a clean build
from a fresh clone, which remains to be run.

Verdicts
--------

The verdicts of the eight configurations are listed below.

.. table:: Verdicts of run ``signoff-window``

   ====================  ====================  ==========================================
   configuration         release and level     verdict
   ====================  ====================  ==========================================
   ``jlte_tile``         release 1.0 tile      PASS
   ``jlte_tile_stop``    release 1.1 tile      PASS
   ``jlte_tile_1200``    release 3.0 tile      PASS
   ``jlte_top``          release 1.0 top       PASS
   ``jlte_top_stop``     release 1.1 top       FAIL (frozen), then PASS
   ``jlte_top_compact``  release 2.0 top       OPEN (goal power_mw)
   ``jlte_top_lp``       release 2.1 top       OPEN (goals power_mw, own_power_mw, placed_cells)
   ``jlte_top_1200``     release 3.0 top       PASS
   ====================  ====================  ==========================================

The first run of ``jlte_top_stop`` failed its frozen check, whose list of
release cells that the ECO may remove still named the cells of the earlier
layout. The ECO made again on release 1.0's new layout removes six other
cells, which ``eco/stop_on_forbidden/jlte_top_removed.txt`` lists. With
the list renewed (commit 9d9b625), the configuration ran again alone,
beside release 2.1's run, and passed. The ECO adds 60 cells and reroutes
143 nets, against goals of 300 and 600.

Power over the virus window
---------------------------

Sign-off now averages power over the window that the virus run prints,
1,221 ns at the top and 1,227 ns in the tile at 1.06 GHz (1,082 and
1,078 ns at 1.2 GHz). The whole-run figures of the earlier layouts are
given beside them (runs ``clean-signoff-2.1`` and ``clean-signoff-3.0b``).
Whole power counts the SRAMs at the specification's figure and is an
estimate.

.. table:: Virus power at SS, whole run of the earlier layouts against the window (run ``signoff-window``)

   ====================  ===================  ==================  ====================================
   level                 whole run, earlier   window              own logic on the window
   ====================  ===================  ==================  ====================================
   release 1.0 tile      2.67 mW              3.06 mW             
   release 1.1 tile      2.67 mW              3.06 mW             
   release 3.0 tile      3.07 mW              3.55 mW             
   release 1.0 top       59.13 mW             64.94 mW            8.51 mW
   release 1.1 top       59.15 mW             64.96 mW            8.52 mW
   release 2.0 top       58.49 mW             63.94 mW            7.49 mW
   release 2.1 top       58.16 mW             63.55 mW            7.10 mW
   release 3.0 top       66.30 mW             73.02 mW            8.52 mW
   ====================  ===================  ==================  ====================================

The tile draws 15% more over the window than over the whole run, and the
top's own logic about 45% more, since the drains run back to back and the
fabric ports carry a request and a response in 79% of the window's
cycles. The power goals of releases 2.0 and 2.1 were set on whole-run
averages and stand in ``signoff/pending`` until they are restated on the
window. Release 2.1 against releases 1.1 and 2.0 on the window:

.. table:: Releases 1.1, 2.0 and 2.1 on the virus window (run ``signoff-window``)

   =====================================  ==============  ==============  ==============
   figure                                 release 1.1     release 2.0     release 2.1
   =====================================  ==============  ==============  ==============
   whole power (estimate)                 64.96 mW        63.94 mW        63.55 mW
   top's own logic                        8.52 mW         7.49 mW         7.10 mW
   clock group                            3.271 mW        2.849 mW        2.448 mW
   sequential group                       4.056 mW        3.953 mW        3.953 mW
   combinational group                    1.188 mW        0.689 mW        0.695 mW
   own cells placed                       34,657          27,631          27,926
   setup at SS, worst of every mode       +14.8 ps        +81.2 ps        +77.8 ps
   hold at FF, worst of every mode        +4.7 ps         +7.6 ps         +7.6 ps
   =====================================  ==============  ==============  ==============

Release 2.1's own logic draws 5.3% less than release 2.0's, most of it in
the clock tree, but its layout misses its cell goal: 27,926 own cells
against 27,000. On the mended sources the routed power recovery was taken
back, because it left 44.2 ps of setup at two endpoints (a histogram total
and the feedback controller's best count) against its 45 ps floor, and the repair on global routes added 463 buffers where setup
stood at 18.4 ps against the 20 ps that it keeps. Release 2.1 also reads
its port budgets before extraction again. Read again on extracted wires,
at_mean_arrival in the router's session took an ``aclk`` register
(``u_axi_slave.axi_rdata[7]``) as the reference of the ``clk`` budgets,
whose ``clk`` latency counts as 0 there. The fabric outputs then read
-332 ps of setup, and 5,298 hold buffers went onto the fabric inputs.
Reading them before extraction gave +71.6 ps and +4.3 ps in the flow and
1,957 hold buffers.

IR drop and hot spots
---------------------

The drops at the virus window, at SS, are given below with the sum of
both levels' worst drops from the project's hot-spot check (``make
ir-hotspots``). Top figures rest on the SRAM power figure and are
estimates.

.. table:: Static drop at the virus window and sum of both levels at 1.25 times it (run ``signoff-window``)

   =========================  ===============  ===============  ===================================
   level                      VDD              VSS              sum of both levels at 1.25 times
   =========================  ===============  ===============  ===================================
   release 1.0 and 1.1 tile   0.20%            0.17%            
   release 3.0 tile           0.22%            0.18%            
   release 1.0 top            0.96%            0.78%            1.45% VDD, 1.19% VSS
   release 1.1 top            0.96%            0.78%            1.45% VDD, 1.19% VSS
   release 2.0 top            0.93%            0.80%            1.42% VDD, 1.22% VSS
   release 2.1 top            0.93%            0.80%            1.42% VDD, 1.22% VSS
   release 3.0 top            0.90%            0.73%            1.41% VDD, 1.14% VSS
   =========================  ===============  ===============  ===================================


Release 1.0's top, and release 1.1's, which keeps its grid, have one VDD
hot spot: the square at ``u_sram1`` reads 6.05 mV against the floor of
5.985 mV, half of the top's share of 1.9%, with a median square of
1.159 mV. All of that square's current is the SRAM's own 7.985 mW. The
earlier layouts read 5.98 mV there over the whole run, 5 uV under the
floor (run ``clean-signoff-2.1``), and the higher load of the tiles around
the cluster adds the rest. Release 2.0's compact top, whose M7 straps over
the SRAMs stand at a pitch of 2.70 um against release 1.0's 5.40 um,
reads 5.87 mV at its worst SRAM. The hot spot is not cleared in this run.
It stands in ``signoff/pending``, and releases 1.0 and 1.1 are not signed
off until a grid change clears it without losing timing.

::

   VDD: worst 6.05 mV (0.960% of 0.63 V, 51% of the share of 1.9%) at u_sram1.u_ram (251.72, 91.44)
     365 squares of 10 um, median 1.159 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 1 hot squares in 1 hot spots
      1  x 250-260 um, y 90-100 um, 1 squares: 6.05 mV, 51% of the share, at u_sram1.u_ram (fakeram_256x64, 251.72, 91.44)
         7.985 mW drawn: fakeram_256x64 100%
   ir_hotspots: 1 misses: fail

Own checks
----------

Every own check of the five releases passed but the hot-spot check of
releases 1.0 and 1.1:

- Four-state reset check, 13 starts each for the RTL of releases 1.0 and
  1.1: RESET X CHECK PASS.
- Scan shift through every chain, two- and four-state: the tile's eight
  chains of 966 or 967 flip-flops, the top's eight of 8,586 to 8,595 in
  releases 1.0 and 1.1 (release 1.1's equal to release 1.0's), 8,587 to 8,596
  in releases 2.0 and 2.1 and 8,595 to 8,596 in release 3.0.
- Flat timing with the releases' tiles in all eight places:

  =========  ==========================================
  release    flat timing
  =========  ==========================================
  1.0        +8.4 ps setup at SS, +4.9 ps hold at FF
  1.1        +1.9 ps setup at SS, +4.9 ps hold at FF
  2.0        +29.9 ps setup at SS, +9.5 ps hold at FF
  2.1        +29.9 ps setup at SS, +8.1 ps hold at FF
  3.0        +28.7 ps setup at SS, +7.9 ps hold at FF
  =========  ==========================================

  Release 1.1's top keeps only 1.9 ps of setup in flat timing, against
  +14.8 ps in sign-off, and its flow's last session read 1.9 ps as well.
- Clock report at SS, ``clk`` skew and mean insertion:
  release 1.0 20.1 ps, 411 ps; ``aclk`` -1.7 ps from ``clk``;
  release 1.1 20.2 ps, 411 ps; ``aclk`` -1.7 ps from ``clk``;
  release 2.0 14.8 ps, 383 ps; ``aclk`` +10.8 ps from ``clk``;
  release 2.1 38.6 ps, 478 ps; ``aclk`` +20.9 ps from ``clk``;
  release 3.0 15.5 ps, 396 ps; ``aclk`` +10.1 ps from ``clk``.
- Mutants: 28 of 30 and 18 of 20 in release 1.0's top, 29 of 30 and 18
  of 20 in the other tops. Mutant 26, in the divider's new restart logic,
  survives in every top, since no run gives the power-up state that it
  needs.
- IR hot spots: none in any tile or in the tops of releases 2.0, 2.1 and
  3.0, one in the tops of releases 1.0 and 1.1 (above).
- ``make signoff`` exited 2, on the first run of ``jlte_top_stop`` and on
  the two hot-spot checks.

``make handoff`` then ran in the same folder, took 14 minutes and exited
0. It gathered 30 views for each of the five releases, the virus activity
among them, taken from each release's netlists over the window that their
virus run printed (4,316 to 5,534 ns in the four-state simulator).

CI (``.ci/run`` from a fresh clone with an empty HOME) passed at commit
b3a33da in 12 minutes.


Other fixes in this run
-----------------------

- The testbench had grown to one function of 189,000 lines in the
  simulator's C++ output, which took the compiler more than 25 minutes.
  Each run now stands in a fork of its own, as release 1.1's testbench
  already did, and the build takes about 75 s.
- CI failed once on a first version of the ``reset_axi`` test, which
  watched tile 0's drain port inside the design; the sign-off command's
  design check refuses a bench that reaches inside the design. The test
  now reads the ports alone (run ``rtl-reset-mends``).
- The frozen check of ``jlte_top_stop`` named the removed cells of the
  earlier layout and failed; the list was renewed and the configuration
  ran again.

Not run
-------

- No clean build from a fresh clone of the final commit. The layouts were
  built in this session's build folder from an empty start, and ``make
  signoff`` ran on them with ``--record``.
- No release runs (``--release``) of releases 2.1 and 3.0, since a
  recording run cannot hold the release bars.
- No clearing of the hot spot of releases 1.0 and 1.1, and no new attempt
  at release 2.1's cell goal.
