Release 1.0 top: clearing the IR hot spot at u_sram1
====================================================

Run ``signoff-window`` left one VDD hot spot in the tops of releases 1.0
and 1.1: the square at ``u_sram1`` read 6.05 mV at the virus window's load,
against the hot-spot floor of 5.985 mV (half of the top's share of 1.9%).
This run cleared it in three layouts of release 1.0's top, each followed by
release 1.1's ECO on it, in this session's build folder. The tiles and the
compact tops of releases 2.0, 2.1 and 3.0 were not changed: they were
built again with the new scripts and equal their digests. The top figures
rest on the SRAM power figure and are estimates.

Grid trials on the routed layout
--------------------------------

The grid was first judged on run ``signoff-window``'s routed layout of
release 1.0's top. A scratch script, not part of the project, removed the
layout's VDD and VSS wires, built the grid again with the flow's own
procedure and other SRAM strap settings, and wrote a DEF; the IR script
that sign-off had written for that run then solved each DEF with the same
cell powers and bump sources. The unchanged grid gave the run's own
figures, so the trials compare like with like.

.. table:: SRAM pins' worst VDD drop with other SRAM grids, on the layout of run ``signoff-window`` (estimates)

   ====================================  =========  =========  =========  =========
   SRAM grid                             u_sram0    u_sram1    u_sram2    u_sram3
   ====================================  =========  =========  =========  =========
   as built: M7 straps every 5.40 um     5.92 mV    6.05 mV    4.58 mV    5.50 mV
   M7 straps every 2.70 um               5.57 mV    5.64 mV    4.21 mV    5.06 mV
   M5 and M6 straps twice as wide        5.18 mV    5.27 mV    3.71 mV    4.70 mV
   both                                  4.88 mV    4.91 mV    3.37 mV    4.30 mV
   ====================================  =========  =========  =========  =========

The M7 straps every 2.70 um, the setting that the compact tops of
releases 2.0, 2.1 and 3.0 already had, clear the SRAMs by 0.35 mV and
take no M5 or M6 track. The wider M5 and M6 straps were not needed at
1.06 GHz and were not taken. The setting moved into the release top's
settings, which the compact tops read, so that both tops share one value.

Layouts
-------

Layout A, M7 straps every 2.70 um. The re-laid top read 5.64 mV at
``u_sram1``, but one new hot square at 6.45 mV lay east of it (x 260 to
270 um, y 80 to 90 um): the clock buffer ``clkbuf_1_0_0_clk``
(``BUFx16f``, 18 uW) had been placed at the start of the rows east of
``u_sram1``. Those rows begin in the SRAM's halo at x = 262.2 um, while
the first M5 straps that cross them stand at 265.9 and 266.1 um, so the
buffer drew its current along 3.7 um of an 18 nm M1 and M2 rail fed from
one end only. The fillers beside it read 6.43 mV, against about 4.1 mV at
the start of the other rows. This run was stopped after its IR check.

Layout B, layout A with the rail stubs kept free. The floorplan now finds,
for every row, the first and last via of each net from its rails up the
grid, and puts a placement blockage over the stretch beyond them, leaving
out the fixed end caps and taps. That blocks 3.9 um east of ``u_sram1``,
3.4 um east of ``u_sram3`` (inside the blockage that the outer side
already had), 1.2 um and 2.1 um at the die's west and east ends, and less
than 1 um elsewhere. The hot spot was cleared (5.60 mV at ``u_sram1``),
but sign-off's slack check failed on one end in shift mode at FF:

::

   fail hold/shift/FF: -0.002917 ns (at least 0), scan_en to u_attach1.spine_drn_data[13]$_DFF_P_/SE; 1 of 21867 endpoints miss

The flow's final session read +8.1 ps on that end. Sign-off's port budget
counted from a register whose clock came 6.2 ps earlier on its extracted
wires (255.1 ps against 261.3 ps), and the capturing register's clock came
5.0 ps later (296.1 ps against 291.1 ps); the data path was the same
within 0.1 ps. This run was stopped after its slack and IR checks.

Layout C, layout B with the routed hold repair repeated at 12 ps, the 11 ps
seen plus 1 ps. The repeat pads only the ends under 12 ps and added 66 hold
buffers. The compact tops keep their own repeat after their power
recovery and skip this one.

Sign-off of layout C
--------------------

``make -k -j 2 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record signoff-top
signoff-top-stop`` ran at commit 8bf6afb and renewed both configurations'
rows of ``runs/signoff.csv``.

::

   SIGNOFF PASS jlte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS jlte_top_stop: 30 passed; not applicable: antenna, rebuilt, faults, record

.. table:: Release 1.0's top before and after (runs ``signoff-window`` and ``signoff-sram-m7``)

   ======================================  =====================  =====================
   figure                                  before                 after
   ======================================  =====================  =====================
   VDD worst drop, square                  6.05 mV, ``u_sram1``   5.60 mV, ``u_sram1``
   VSS worst drop                          4.89 mV, ``u_sram0``   4.46 mV, ``u_sram3``
   median square VDD / VSS                 1.159 / 0.936 mV       1.230 / 1.015 mV
   hot spots VDD / VSS                     1 / 0                  0 / 0
   drop VDD / VSS, % of 0.63 V             0.96% / 0.78%          0.89% / 0.71%
   sum of both levels at 1.25 times        1.45% / 1.19%          1.36% / 1.10%
   setup at SS, worst of every mode        +14.8 ps               +21.5 ps
   hold at FF, worst of every mode         +4.7 ps                +3.9 ps
   power over the window (estimate)        64.94 mW               64.85 mW
   top's own logic                         8.51 mW                8.41 mW
   own cells placed                        34,603                 35,945
   cell area                               5,064 um2              5,170 um2
   wire length                             393,865 um             402,835 um
   ======================================  =====================  =====================

Release 1.1's top reads the same drops, +21.5 ps of setup, +3.9 ps of
hold, 64.87 mW and 35,998 own cells. Its ECO adds 60 cells, removes seven
release cells and reroutes 144 nets, against goals of 300 and 600, and its
frozen check passes with the seven cells in its except list.

The new layout has 1,342 more own cells: 1,215 more setup buffers and 179
more long-wire buffers, against 44 fewer hold buffers. The M7 straps over
the SRAMs take twice as many M7 tracks there, and the wire length rose by
2.3%. The flow's final session read +14.4 ps of setup and +12.1 ps of
hold, with one overflowed track on global routes and no marker from the
router's check.

The project's hot-spot check of the new run:

::

   VDD: worst 5.60 mV (0.890% of 0.63 V, 47% of the share of 1.9%) at u_sram1.u_ram (251.72, 91.44)
     365 squares of 10 um, median 1.230 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 0 hot squares in 0 hot spots
   VSS: worst 4.46 mV (0.708% of 0.63 V, 37% of the share of 1.9%) at u_sram3.u_ram (321.27, 91.06)
     365 squares of 10 um, median 1.015 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 0 hot squares in 0 hot spots
   ir_hotspots: 0 misses: pass

Own checks
----------

``make -k own-checks`` and ``make -k own-checks-stop`` then ran on these
layouts and passed, and ``make ir-maps`` redrew the top's maps:

- Four-state reset check, 13 starts for the RTL of each release: RESET X
  CHECK PASS.
- Scan shift through every chain, two- and four-state: the top's eight
  chains of 8,586 to 8,595 flip-flops in both releases.
- IR hot spots: none in either top (above) or in the tiles.
- Flat timing with the releases' tiles in all eight places:

  =========  ==========================================  ==========================================
  release    before (run ``signoff-window``)             after
  =========  ==========================================  ==========================================
  1.0        +8.4 ps setup at SS, +4.9 ps hold at FF     +14.4 ps setup at SS, +3.6 ps hold at FF
  1.1        +1.9 ps setup at SS, +4.9 ps hold at FF     +14.2 ps setup at SS, +4.2 ps hold at FF
  =========  ==========================================  ==========================================

- Clock report at SS: ``clk`` skew 24.4 ps and mean insertion 440.6 ps
  (release 1.1: 24.3 ps, 440.7 ps), against 20.1 ps and 411 ps before;
  ``aclk``'s mean stands 17.2 ps after ``clk``'s (17.3 ps), against
  1.7 ps before it.

Hand-off
--------

``make handoff`` then ran in the same folder and exited 0. Read back by
OpenSTA's ``read_saif`` in a scratch session, release 1.0's top activity
file annotated all 910,030 pins of the top's hand-off netlist with the
tile's netlist linked into the eight tiles, and the tile's file all 99,498
pins of the tile's.

Not run
-------

- No clean build from a fresh clone within this run. The layouts were
  built in the session's build folder, whose tiles and compact tops came
  from run ``signoff-window``'s build and equal their digests. Run
  ``clean-signoff-m7`` followed, from a fresh clone.
- No whole ``make signoff`` within this run: only the two changed
  configurations ran.
- The wider M5 and M6 straps over the SRAMs were judged only on the old
  layout, by the scratch trial above.
