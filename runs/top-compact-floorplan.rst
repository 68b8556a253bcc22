Compact top floorplan trials, release 2.0
=========================================

Release 2.0 lays out release 1.1's top netlist again in a shorter outline,
around release 1.1's tile, with each fabric channel leaving on M7 over its
own tile (specification, section 14). These trials chose the spine height,
the place of the SRAMs and the repair settings at placement and global
route, and routed the result. Every trial ran in a build folder of its own
under /var/cache with 8 threads, from the synthesized netlist of release
1.1's top (``build/jlte_top_stop/1_synth.v``) and release 1.1's tile views.
Trials A to U1 ran intermediate states of ``flow/jlte_top_compact``, which
are not committed; the chosen floorplan is commit 3a8142b, and its final
form, with the changes of the last section, commit 0b764b8.

Spine height
------------

The spine's own logic would fit in far fewer rows than release 1.1's 230:
the top's cells take 4,256 um2 against about 20,500 um2 of core in the
spine at 169 rows. The height is set by the bump array instead. Its four
rows stand 25 and 75 um either side of the spine's centre line, and the
outer rows' 16 um pads must lie inside the die, so the die must be at least
2 x (75 + 8) = 166 um tall. With two tile rows of 58.86 um and 1.35 um core
margins, that is 169 rows of 0.27 um.

.. table:: Spine heights tried at the floorplan

   ======  ==========  =========  ==========================================
   Rows    Spine       Die        Result
   ======  ==========  =========  ==========================================
   130     35.10 um    155.52 um  stops: two bump rows fit the core
   150     40.50 um    160.92 um  four rows, but the outer pads reach 2.5 um
                                  beyond the die; 60 feed points off the die
   168     45.36 um    165.78 um  stops: two rows with whole pads fit
   169     45.63 um    166.05 um  four rows with whole pads; chosen
   ======  ==========  =========  ==========================================

The floorplan script now stops when fewer than four rows with whole pads
fit. At 169 rows the die is 550.26 x 166.05 um, 91,371 um2, under the
92,000 um2 target, and the spine has room to spare: what limits it is the
bump array, not logic, SRAMs or routing.

Repair at placement
-------------------

Trial A (150 rows, SRAMs turned in the middle of the spine) placed 30,212
cells and reached 36,557 after global route, above release 1.1's 34,158 at
that stage. Its repair log named the cause::

   [INFO RSZ-9972] Found 4313 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 4575 buffers in 3359 nets.

The router's repair buffers nets into and over hardened blocks against
coupling noise from neighbouring wires, both during timing-driven placement
(most of the 8,110 placement buffers of release 1.1, run
``top-cell-origins``) and at global route. No sign-off check times such
coupling. Trials B1, B2 and B took the same floorplan with the noise cures
off, with the repair's slack spending on, and with both.

.. table:: Repair settings at placement and clock tree, 150 rows

   =====  =========================  =======  ========  ===========  ==========
   Trial  Setting                    Cells    Setup     Cells after  Setup and
                                     placed   placed    clock tree   hold there
   =====  =========================  =======  ========  ===========  ==========
   A      as the release top         30,212   +66.8 ps  31,602       +27.0,
                                                                     +10.0 ps
   B1     noise cures off            23,941   +22.0 ps  25,900       +31.7,
                                                                     +10.0 ps
   B2     slack spending on          29,584   +10.9 ps  29,728       +17.7,
                                                                     +10.0 ps
   B      both                       23,868   +15.1 ps  27,597       hold
                                                                     -390 ps
                                                                     before
                                                                     repair
   =====  =========================  =======  ========  ===========  ==========

B1 was kept. Slack spending gave few cells for a large loss of slack, and
with both settings the tree stage saw the fabric inputs of the MBIST mode
390 ps short of hold and added 3,059 hold buffers, which was not followed
further. The setting is kept in the database by the compact top's hook
file, so the release top's stage scripts, which the compact top runs from
placement on, follow it. Without the noise cures the repair also took out
the port buffers of ``tap_tdi`` and ``trst_n``, which sign-off's electrical
check failed (run ``top-compact-signoff``), so every port now keeps its
buffer by a second setting in the same file.

SRAM placement
--------------

The plan turns the SRAMs on their side (R90) in one row across the spine.
Trial C did so at 169 rows, with the noise cures off. It reached global
route at +18.9 ps setup and +4.3 ps hold with four overflowing gcell edges,
but detailed routing failed at the SRAM pin edges.

.. table:: Trials of the turned SRAMs, 169 rows

   =====  =============================================  ====================================
   Trial  Change                                         Detailed route
   =====  =============================================  ====================================
   C      SRAM x with the pins on M5 tracks              556 pins without access point: the
                                                         pins, M4 stubs on the south edge,
                                                         lie on no M4 track
   C      SRAM y with the pins on M4 tracks              1,230 violations, 1,196 of them M4
                                                         shorts and spacing at y 82.6 um
                                                         against the SRAMs' obstructions
   T8     the same, routed with wires off the tracks     1,215 violations
   T9     SRAM x with the pins on vertical M4 tracks     288 pins without access point
   T10    two more vertical M4 track patterns            524 pins without access point
   T12    a vertical M4 track through each pin off them  288 pins without access point
   =====  =============================================  ====================================

The cause lies in the SRAM's abstract. Its M4 obstruction covers the whole
macro, pins included, and its pins are 24 nm M4 stubs on one edge. Upright,
an M4 wire reaches each pin along M4's own direction from outside the
macro. Turned, the pin edge runs along M4, and the only access is an M4
wire against its direction, which the router takes only on a vertical M4
track. The pins stand on three grids a third of that track pitch apart:
the read data, clock and enables (67 of 139 pins) could be put on the
kit's tracks, the write data and address pins could not, and added tracks
12 nm from the kit's gave them no access either.

Upright SRAMs fill 42 of the spine's 45.63 um. In the middle of the spine
(trial U1) every wire along the spine must cross them, and global route
failed with 5,442 overflowing gcell edges (3% of the die over capacity). At
the two ends of the spine, where the fabric pins no longer enter, no wire
runs past them. Trial E1 put banks 0 and 1 at the west end (MY, pins east)
and banks 2 and 3 at the east end (R0, pins west), with the attach bands of
tiles 0, 3, 4 and 7 starting 2 um beside them.

.. table:: Chosen floorplan against the turned and central SRAMs

   =====  ======================  ========  ========  ==========  ============  ========
   Trial  SRAMs                   Setup at  Hold at   Overflow,   Detailed      Cells
                                  global    global    gcell       route         placed
                                  route     route     edges
   =====  ======================  ========  ========  ==========  ============  ========
   C      turned, middle          +18.9 ps  +4.3 ps   4           fails         26,538
   U1     upright, middle         \-        \-        5,442       not run       \-
   E1     upright pairs at ends   +27.6 ps  +4.3 ps   11          0 markers,    26,302
                                                                  +27.4 ps,
                                                                  +4.1 ps
   =====  ======================  ========  ========  ==========  ============  ========

The histogram's paths to the SRAMs now run up to about 230 um along the
spine, and they met at global route with +27.6 ps at SS. The turned-SRAM
supply grid of the plan's section 10.2 is not needed, since the SRAMs keep
the release top's orientation and grid, whose M5 straps cross every bar.

Last changes
------------

The first sign-off of E1 (run ``top-compact-signoff``) found one LVS short,
between ``_06947_`` and ``_06986_``, two request bits of tile 4. A top wire
of ``_06947_`` ran on M5 and M4 0.45 to 0.54 um inside tile 4, in the window
that the tile's abstract clears around the pin of ``_06986_`` and where that
net's own wire continues into the tile. The tile routes on M1 to M6 and the
top only on M7 over it, so the floorplan now closes every tile on M2 to M5
but for its 0.4 um strip of pins. Flat timing read the fabric inputs'
hold at -3.9 ps at FF, against +4.3 ps in the top's own session, because it
counts their budget from the mean clock arrival of all registers, the
tiles' own included. The compact top's route therefore repeats the routed
hold repair with a 14 ps margin.

.. table:: The routed compact top before and after the last changes

   =========================  ================  ================
   Figure                     E1 (3a8142b)      final (0b764b8)
   =========================  ================  ================
   Setup at SS, own session   +27.4 ps          +28.5 ps
   Hold at FF, own session    +4.1 ps           +14.1 ps
   Flat setup at SS           +27.4 ps          +23.4 ps
   Flat hold at FF            -3.9 ps           +10.2 ps
   Cells placed               26,302            27,453
   Router markers             0                 0
   =========================  ================  ================

Not checked here: the trials before E1 were not routed but for C, and
their slack is the router's estimate on global routes. The sign-off of the
final layout is run ``top-compact-signoff``.
