===============================
Jonkoping-LTE integration notes
===============================

1. Block
========

Chip integration receives ``jlte_top`` as one hard block in ASAP7, routed on
M1 to M7 with its power mesh on M8 and M9. It contains the eight tile
instances ``u_tile0`` to ``u_tile7`` of the hardened partition ``jlte_tile``
and four ``fakeram_256x64`` macros. Its ports, registers and rules are
specified in the Jonkoping-LTE interface specification, and its clocking,
floorplan and power grid in the Jonkoping-LTE specification.

The block exists in four releases with the same ports. Releases 1.0 and
1.1 have a die of 550.26 by 182.52 um. Release 2.0, the compact outline,
has a die of 550.26 by 166.05 um, and section 11 gives what it changes for
the chip. Release 3.0 is release 2.0's outline at a core clock of 1.2 GHz,
and section 12 gives what it changes.

2. Hand-off views
=================

``make handoff`` builds both levels of every release through their own
targets, from a clean checkout where needed, and gathers the views of each
level and release in ``build/handoff/release-<release>/<level>/``: release
1.0 in ``build/handoff/release-1.0/jlte_tile/`` and
``build/handoff/release-1.0/jlte_top/``, releases 1.1, 2.0 and 3.0 beside
it in ``build/handoff/release-1.1/``, ``build/handoff/release-2.0/`` and
``build/handoff/release-3.0/``. Every
release hands off the same file names. The views are generated and never
committed. The target fails, and names the file, when any view of any
release is missing or empty. The corners are SS (0.63 V, 100 C), TT
(0.70 V, 25 C) and FF (0.77 V, 0 C).

The tables below give release 1.0's views. Sections 2.1 and 2.2 say how
the views of releases 1.1 and 2.0 differ. The tile's views are listed
below, with paths under ``build/handoff/release-1.0/``.

======================================  ===============================  ===============  ==========================================
file                                    make target                      corner or mode   rests on
======================================  ===============================  ===============  ==========================================
``jlte_tile/jlte_tile.gds``             ``BLOCK=jlte_tile gds``          none             routed tile and the cells' layouts
``jlte_tile/jlte_tile.lef``             ``BLOCK=jlte_tile views``        none             routed tile
``jlte_tile/jlte_tile_SS.lib``          ``BLOCK=jlte_tile views``        SS               routed tile and its extraction
``jlte_tile/jlte_tile_TT.lib``          ``BLOCK=jlte_tile views``        TT               routed tile and its extraction
``jlte_tile/jlte_tile_FF.lib``          ``BLOCK=jlte_tile views``        FF               routed tile and its extraction
``jlte_tile/jlte_tile.v``               ``BLOCK=jlte_tile final``        none             routed tile, without fill and taps
``jlte_tile/jlte_tile_SS.spef``         ``BLOCK=jlte_tile final``        SS               the final stage's one extraction
``jlte_tile/jlte_tile_TT.spef``         ``BLOCK=jlte_tile final``        TT               the final stage's one extraction
``jlte_tile/jlte_tile_FF.spef``         ``BLOCK=jlte_tile final``        FF               the final stage's one extraction
``jlte_tile/jlte_tile_func.sdc``        ``BLOCK=jlte_tile final``        ``func``         routed clock tree
``jlte_tile/jlte_tile_shift.sdc``       ``BLOCK=jlte_tile final``        ``shift``        routed clock tree
``jlte_tile/jlte_tile_pin_order.txt``   ``handoff``                      none             the pin order of the floorplan scripts
``jlte_tile/jlte_tile_virus.saif``      ``handoff``                      virus window     tile 0 in the virus run of both netlists
``jlte_tile/jlte_tile_ir_VDD.png``      ``ir-maps``                      SS, ``func``     the tile's sign-off run
``jlte_tile/jlte_tile_ir_VSS.png``      ``ir-maps``                      SS, ``func``     the tile's sign-off run
======================================  ===============================  ===============  ==========================================

The top's views are listed below, with paths under
``build/handoff/release-1.0/``.

======================================  ===============================  ===============  ==========================================
file                                    make target                      corner or mode   rests on
======================================  ===============================  ===============  ==========================================
``jlte_top/jlte_top.gds``               ``BLOCK=jlte_top gds``           none             routed top, the tile's GDS, SRAM abstract
``jlte_top/jlte_top.lef``               ``BLOCK=jlte_top views``         none             routed top
``jlte_top/jlte_top_SS.lib``            ``BLOCK=jlte_top views``         SS               tile's SS model, typical-only SRAM view
``jlte_top/jlte_top_TT.lib``            ``BLOCK=jlte_top views``         TT               tile's TT model, typical SRAM view
``jlte_top/jlte_top_FF.lib``            ``BLOCK=jlte_top views``         FF               tile's FF model, typical-only SRAM view
``jlte_top/jlte_top.v``                 ``handoff``                      none             routed top, without fill and taps
``jlte_top/jlte_top_SS.spef``           ``BLOCK=jlte_top final``         SS               the final stage's one extraction
``jlte_top/jlte_top_TT.spef``           ``BLOCK=jlte_top final``         TT               the final stage's one extraction
``jlte_top/jlte_top_FF.spef``           ``BLOCK=jlte_top final``         FF               the final stage's one extraction
``jlte_top/jlte_top_func.sdc``          ``BLOCK=jlte_top final``         ``func``         routed clock tree
``jlte_top/jlte_top_shift.sdc``         ``BLOCK=jlte_top final``         ``shift``        routed clock tree
``jlte_top/jlte_top_mbist.sdc``         ``BLOCK=jlte_top final``         ``mbist``        routed clock tree
``jlte_top/jlte_top_virus.saif``        ``handoff``                      virus window     the virus run of both netlists
``jlte_top/jlte_top_ir_VDD.png``        ``ir-maps``                      SS, ``func``     SRAM power figure, estimate
``jlte_top/jlte_top_ir_VSS.png``        ``ir-maps``                      SS, ``func``     SRAM power figure, estimate
======================================  ===============================  ===============  ==========================================

Each timing model is written in a session with its corner alone loaded,
because with several corners loaded every model would get the slow
clock-to-output delays. The views' constraints set no driving cell, which
the model would count into every arc, so the chip's own drivers apply. The
tile's model keeps the arcs of every mode. The top's model holds
``test_mode`` at 0, so that ``aclk`` is the divided clock, and keeps the
scan ports' arcs, timed at the core clock. The ``axi_`` arcs refer to
``clk``, since ``aclk`` is made inside the block. Each session prints its own
worst slack, which is no sign-off figure. In the run of ``make handoff`` of
release 1.0 the top's FF session showed the ``axi_`` inputs' hold short by
up to 8.5 ps with an ideal driver and the budget's minimum delay of 0,
which sign-off meets with its buffer driver; in runs ``release-1.1`` and
``release-1.1b`` both releases' FF sessions printed 9.1 ps, at
``axi_wdata[31]`` in the first. In run ``release-2.0`` release 2.0's FF
session printed 4.8 ps, at ``axi_wdata[9]``, the same kind of path. The FF
model's hold arcs carry that requirement. The top's SS session prints a
setup slack of about -905 ps in releases 1.0 and 1.1 and -1,212 ps in
release 2.0 (at tile 2's ``scan_en`` pin, behind 11 buffers in series,
run ``release-2.0``): with no mode held, it times ``scan_en`` into the tiles' ``scan_en`` pins at the
core clock against the 732 ps setup arc of the tile model's ``scan_en``
pin. Sign-off holds ``scan_en`` at 0 in
the functional modes and times it only in shift mode, at the 10 ns shift
clock.

The top's models rest on the tile's models of the same corner, not on the
tile's netlist, so paths inside the tiles are not in them. The kit has a
typical view only of ``fakeram_256x64``, which serves SS and FF under a
derate of 10% instead of the 5% of on-chip variation. No path from or to a
port of the top passes an SRAM (``report_checks`` in the SS session of the
top), so no arc of the top's models carries SRAM delay. The paths through
the SRAMs inside the top, which the SS and FF models stand for, were timed
with the typical view alone, so their margins at SS and FF are estimates.

The kit has one set of extraction rules, so the final stage extracts each
level once and reads the same file for every corner. The three SPEF files
of a level are therefore identical, and a tool reads each one for its
corner. The SDC files are written by the final stage with the port budgets
resolved against the routed clock tree. The top's netlist leaves out the
fill and tap cells, which have no pins, as the tile's does.

The activity files hold the virus run (``+test=virus``) of the testbench on
both routed netlists, simulated in four states from the cells' Liberty
functions with every register starting at 0. They cover the virus window
from ``virus_start_ns`` to ``virus_end_ns`` as the testbench prints them,
from the first fabric request to the end of the final drain, in which every
tile issues, accepts and classifies as fast as its iterations allow. The
top's file is read with the scope
``tb_jlte/dut`` and the tile's with ``tb_jlte/dut/u_tile0``. Read back by
OpenSTA's ``read_saif`` onto release 1.0's hand-off netlists, the top's file
annotated all 910,030 pins of the top with the tiles' netlists linked in,
and the tile's all 99,498 pins of the tile (run ``signoff-sram-m7``). Sign-off's power
check averages power over the same window, so the activity files and the
sign-off power figures describe the same load.

The IR maps are drawn by the IR hot-spot script from the voltage tables of
each level's sign-off run, at 1.25 times the virus power, and committed in
``doc/images`` as ``ir_<level>_<net>.png``. The top's power counts each SRAM
at 5 mW, the specification's figure for an SRAM accessed every cycle, so
the top's maps and drop figures are estimates. ``make handoff`` fails while
a map is not committed.

2.1. Release 1.1 views
----------------------

Release 1.1 is a functional ECO of both levels on release 1.0's routed
databases (Jonkoping-LTE specification, section 13). Its views carry the
same file names as release 1.0's, under ``build/handoff/release-1.1/``, and
are made as follows.

======================================  =======================================================  ==========================================
view                                    made by                                                  against release 1.0
======================================  =======================================================  ==========================================
GDS of both levels                      ``eco-tile``, ``eco-top``                                changed: ECO cells and rerouted nets; the
                                                                                                 top merges the ECO tile's GDS
LEF of both levels                      ``eco-tile`` (tile); ``handoff`` (top, from the ECO      same size, pins and pin shapes; the
                                        top's final database)                                    obstructions change with the ECO's wires
Liberty SS, TT, FF of both levels       as the LEF, one session a corner; the top's rest on      changed in delay only: the same pins (335
                                        the ECO tile's models                                    tile, 1,790 top) and timing arcs
netlists of both levels                 the ECO's final stage                                    changed: ECO cells and connections
SPEF of both levels                     the ECO's final stage                                    changed: the rerouted nets
SDC per mode of both levels             the ECO's final stage                                    unchanged: the same files, byte for byte
tile pin order                          ``handoff``                                              unchanged
virus activity of both levels           ``handoff``, the patched testbench on the ECO netlists   changed: the ECO's new nets; the virus run
                                                                                                 leaves both new bits at 0
IR maps of both levels                  ``ir-maps-stop``, from the ECO configurations' sign-off  redrawn; the top's still estimates
                                        runs, in ``build/ir_maps_stop``
======================================  =======================================================  ==========================================

The comparisons in the table were made on the two releases' hand-off
folders of run ``release-1.1``. The hand-off of run ``release-1.1b``, from
the clean build that signed release 1.1 off, has the same files, apart from
release 1.1's virus activity, which the four-state simulator now draws
with other random values (run ``release-1.1b``). Release 1.0's IR maps are committed in
``doc/images``. Release 1.1's are
drawn by ``make ir-maps-stop``, which ``make signoff`` runs after the ECO
configurations' sign-off runs, and are not committed; ``make handoff``
fails while they are not drawn. The chip's floorplan, pin assignment, power
hookup and scan hookup of release 1.0 serve release 1.1 unchanged: the new
flip-flops of the ECO are on no scan chain, and every chain keeps its length
(Jonkoping-LTE specification, section 13).

2.2. Release 2.0 views
----------------------

Release 2.0 is release 1.1's top laid out anew in the compact outline,
around release 1.1's tile (Jonkoping-LTE specification, section 14). Its
views carry the same file names as those of release 1.1, under
``build/handoff/release-2.0/``. The tile's layout, timing and pin order
files are those of release 1.1. The top's GDS is streamed by ``make compact``, and its LEF and Liberty
models are written from the compact top's final database in
``build/jlte_top_compact`` by ``make BLOCK=jlte_top
BUILD=build/jlte_top_compact TILE_VIEWS=build/jlte_tile_stop/views views``.
The views are made as follows.

======================================  =======================================================  ==========================================
view                                    made by                                                  against release 1.1
======================================  =======================================================  ==========================================
layout and timing views of the tile     ``eco-tile``, from ``build/jlte_tile_stop``              unchanged: the same GDS, LEF, Liberty,
                                                                                                 netlist, SPEF and SDC files
tile pin order                          ``handoff``                                              unchanged
GDS of the top                          ``compact``                                              changed: a new layout in the compact
                                                                                                 outline, merging release 1.1's tile GDS
LEF of the top                          ``views`` on the compact top's final database, as above  changed: 550.26 by 166.05 um, the ``fab_``
                                                                                                 pins on M7 at the south and north edges;
                                                                                                 the same 1,790 signal pins
Liberty SS, TT, FF of the top           as the LEF, one session a corner, on release 1.1's tile  changed in delay: the same pins, with the
                                        models                                                   compact layout's paths and wires
netlist of the top                      ``handoff``, from the compact top's final stage          changed: release 1.1's synthesized top
                                                                                                 laid out anew; the same ports
SPEF of the top                         the compact top's final stage                            changed: a new extraction
SDC per mode of the top                 the compact top's final stage                            the same clocks, budgets and exceptions,
                                                                                                 naming the compact netlist's registers
virus activity of both levels           ``handoff``, release 1.1's patched testbench on the      changed: a new run on the new top netlist
                                        compact top's netlist and release 1.1's tile netlist
IR maps of both levels                  ``ir-maps-compact``, from the compact top's sign-off     the top's redrawn, still estimates; the
                                        run and release 1.1's tile run, in                       tile's drawn again from release 1.1's run
                                        ``build/ir_maps_compact``
======================================  =======================================================  ==========================================

The compact top's netlist starts from release 1.1's synthesized top, not
from the ECO netlist of release 1.1, so its cells and net names differ,
while ``make check-compact-ports`` holds its ports to release 1.1's by
name, direction and width. The notes of section 2 on how the timing
models, the SPEF, the SDC, the netlist and the activity are made hold for
release 2.0. The tile's IR maps show release 1.1's tile run, because the M7
straps over the tiles keep their x positions and feed the tiles at the
same points (Jonkoping-LTE specification, section 14.3). Release 2.0's maps
are drawn by ``make ir-maps-compact``, which ``make signoff`` runs after
the compact configuration's sign-off run; the top's two maps of the clean
build are copied to ``doc/images``. ``make handoff`` fails while they are
not drawn. The hand-off of release 2.0 was gathered in the folder of the
clean build of run ``clean-signoff-2.0`` (run ``release-2.0``).

2.3. Release 3.0 views
----------------------

Release 3.0 lays out both levels afresh at 833 ps (Jonkoping-LTE
specification, section 15). Its views carry the same file names under
``build/handoff/release-3.0/``. The tile's views are written by ``make
tile-1200`` from ``build/jlte_tile_1200``, and the top's GDS by ``make
top-1200`` in ``build/jlte_top_1200``. The top's LEF and Liberty models are
written from its final database by ``make JLTE_GRADE=1200 BLOCK=jlte_top
BUILD=build/jlte_top_1200 TILE_VIEWS=build/jlte_tile_1200/views views``,
each corner in a session of its own from a constraint file without driving
cells. Its IR maps come from ``make ir-maps-1200`` in
``build/ir_maps_1200`` and are marked as estimates on the SRAM power of
5.66 mW. Against release 2.0 every view changes in content, and the tile's
LEF keeps its outline, pins and pin order, so it is a drop-in for release
2.0's. The virus activity is the patched testbench's virus run on release
3.0's two netlists.

3. Tile abstract and pin order
==============================

The tile is a 2.2:1 rectangle of 129.492 by 58.860 um. Its LEF carries every
signal pin on the north edge, on M3 and M5, and its supply pins on the M6
straps, and blocks M1 to M6. The pins run
from west to east in the order of the attach stage, which the interface
specification, section 5, lists port by port. The groups are the following.

=====================================  ====
group                                  pins
=====================================  ====
clock, reset, ``tile_id``              5
``cfg_``                               49
``freq_``                              130
``frsp_``                              74
``drn_``                               40
``sts_``                               19
``scan_en``, ``test_mode``, ``scan_``  18
=====================================  ====

The top row of tiles is placed MX and the bottom row R0, so the order from
left to right is the same in both rows. The tile abstract is needed only to
read the top's netlist hierarchically, because the top's GDS contains the
tiles.

4. Clocks and ``aclk_phase``
============================

``clk`` (943 ps) enters at the centre of the block and ``tck`` (40 ns) comes
from the chip's TAP controller. The AXI4-Lite clock ``aclk`` is made inside
the block by dividing ``clk`` by 2 and does not leave it. The AXI master
runs on ``clk`` from the same clock tree and uses ``aclk_phase`` as its
clock enable, so it samples the ``axi_`` outputs and changes the ``axi_``
inputs only at the end of a cycle with ``aclk_phase`` = 1. The paths between
the master and the ``axi_`` ports are therefore two ``clk`` cycles long, and
the chip constrains them as such, with ``aclk_phase`` as the reason. The
block budgets 850 ps of the ``aclk`` period outside each ``axi_`` port.

5. Reset sequencing
===================

At power-up, the chip holds ``rst_n`` and ``arst_n`` low for at least 16
``clk`` cycles with ``clk`` running, and ``trst_n`` low for at least 20 ns.
The releases may come in any order and at any point of the cycle, because
the block synchronizes both edges of ``rst_n`` and ``arst_n``. After the
core reset the block issues no START for 1,024 cycles from the release of
its core, 1,029 cycles after ``rst_n`` is sampled high. Software may write
START at once and the block holds it. Each reset may also be asserted alone
at any time, with the effects given in the interface specification, section 3.

A START pending across a core reset alone is issued on the configuration
that the reset left, and that run ends only with STOP (interface
specification, section 3). Software that resets the core alone with a START
pending stops that run and programs the tiles again before its next START.

``trst_n`` comes from the chip's TRST* input, or from the TAP controller's
Test-Logic-Reset state where the chip has no TRST*. It needs no ``tck``
edge.

6. TAP hookup
=============

The user data register is one data register of the chip's IEEE Std 1149.1
TAP. The chip's instruction register assigns it an instruction code of its
own choosing, and the TAP controller drives the ports below.

===============  ==========================================================================
port             connection
===============  ==========================================================================
``tck``          TCK
``tap_sel``      the decode of the instruction that selects the user data register
``tap_capture``  Capture-DR state
``tap_shift``    Shift-DR state
``tap_update``   Update-DR state
``tap_tdi``      TDI
``tap_tdo``      the controller's TDO multiplexer, retimed there on the falling edge of TCK
``trst_n``       TRST*, or the Test-Logic-Reset state
===============  ==========================================================================

The block samples the controls at the rising edge of ``tck`` and budgets half
the ``tck`` period outside each port. MBIST is requested by shifting 0x00
through the 8-bit register and updating it, then shifting 0x01 and updating.
A capture followed by a shift of 8 bits then reads done in bit 0, running in
bit 1 and the fail flags of SRAM 0 to 3 in bits 4 to 7.

7. Fabric hookup
================

Fabric channel k belongs to tile k. In releases 1.0 and 1.1, channels 0, 1,
4 and 5 leave at the west end of the spine and channels 2, 3, 6 and 7 at the
east end, on M4 and M6. Section 11.2 gives the pins of release 2.0.
Every ``fab_`` port has a budget of 470 ps. The block takes a response on
every channel in every cycle out of reset. The fabric must give every
request exactly one response on the same channel, in any order, within 1,024
cycles of the later of the request's acceptance and the rise of the
channel's ``fab_rsp_ready``. The interface specification, section 6, gives
the formats and the rules in full.

8. Power hookup
===============

The block's supply pins are its M9 stripes of VDD and VSS. The chip's bump
array has a 50 um pitch, alternating VDD and VSS, and is aligned so that its
rows stand 25 um above and below the middle of the spine and its columns
25 um either side of the SRAM cluster's centre. In the block's coordinates
the bump centres lie at x = 50.13 + 50i and y = 16.26 + 50j um (i from 0 to
9, j from 0 to 3), VDD where i + j is even. Section 11.3 gives the bump
centres of release 2.0.
The block meets a static IR drop of 3% per rail at 1.25 times the virus
load, measured from the bumps, shared as 1.9% in the top and 0.5% in each
tile. The drop up to the bumps belongs to the chip.

9. Scan hookup
==============

The block has eight scan chains from ``scan_in[c]`` to ``scan_out[c]``. Each
chain runs through the tiles in the order 0, 1, 2, 3, 7, 6, 5, 4, which
follows the two rows as a snake, and then through the top's own flip-flops.
A tile contributes 966 or 967 flip-flops to each chain. Every scan flip-flop
drives the next scan input from its inverted output, so a chain with an odd
number of flip-flops returns its input inverted. Shift runs at 10 ns with
``test_mode`` = 1, which bypasses the clock divider so that ``aclk`` equals
``clk``, and ``scan_en`` = 1. Capture is applied at the shift clock for
stuck-at test. The TAP user data register
and the SRAMs are not in the chains, and MBIST covers the SRAMs. The chain
lengths are recorded with each run that stitches them.


10. Software use of the forbidden stop
======================================

Release 1.1 adds the forbidden stop of the interface specification, section
11.4. Ports, pins, timing budgets and the register map of release 1.0 are
unchanged, apart from the two addresses that release 1.1 maps. Software
that never writes them sees release 1.0's behaviour.

To end a run at its first forbidden outcome, software programs the tiles
as before, writes 1 to the ``MODE`` word of all tiles through ``CONFIG``
(``cfg_addr`` 0x04D, sel 8, AXI address 0x60134), writes 1 to ``RUN_MODE``
(0x00024) and starts the run. When ``STATUS`` shows done, bit 25 tells
whether the run was stopped by a forbidden outcome. The failing tile is the
one whose forbidden bit (``STATUS`` [23:16]) is 1, its ``TILE_ITER`` counts
the failing iteration as its last, and the histogram row of the run holds
the counts up to that iteration. The other tiles stop within 5 core cycles
of the failing tile's count, so their counts describe the same moment
within a few iterations.

The tile's ``MODE`` returns to 0 with ``rst_n``, and ``RUN_MODE`` with
``arst_n``. Software that resets the core alone writes ``MODE`` again
before the next run.

11. Release 2.0
===============

Release 2.0 is the block in a compact outline (Jonkoping-LTE
specification, section 14). It is laid out anew from release 1.1's
synthesized netlist around release 1.1's tile, so its function is release
1.1's, and software uses it as section 10 describes. For the chip, the
outline, the fabric pins, the bump centres and the scan chain lengths
change. Everything else stays as in release 1.1.

11.1. Outline
-------------

The die is 550.26 by 166.05 um (91,371 um2), against 550.26 by 182.52 um
in releases 1.0 and 1.1 (run ``top-compact-floorplan``). The width, the
tiles' x positions and orientations, and the M7 straps over the tiles are
unchanged. The spine between the two rows of tiles is 169 rows (45.63 um)
high, the least that holds the four rows of the bump array with whole
pads. The four SRAMs stand upright in pairs at the two ends of the spine.

11.2. Fabric pins
-----------------

Each tile's fabric channel leaves on M7 at the die edge beyond that tile,
tiles 0 to 3 on the south edge (y = 0) and tiles 4 to 7 on the north edge
(y = 166.05 um). The 204 pins of channel k stand in the order below from
west to east, each bus from its lowest bit.

=================================  =========  ====
port bits                          direction  pins
=================================  =========  ====
``fab_req_valid[k]``               output     1
``fab_req_ready[k]``               input      1
``fab_req_data[128k+127:128k]``    output     128
``fab_rsp_valid[k]``               input      1
``fab_rsp_ready[k]``               output     1
``fab_rsp_data[72k+71:72k]``       input      72
=================================  =========  ====

Tile k spans 129.492 um in x from x = 1.296 + 139.392 (k mod 4) um. The
pins of its channel lie within that extent less 2 um at each end, spread
evenly over every second M7 track clear of the M7 straps, and each pin is
0.4 um long along the edge normal. The pin windows are given below.

======  ==========  ==========  ====================
column  south edge  north edge  pin window in x (um)
======  ==========  ==========  ====================
0       tile 0      tile 4      3.296 to 128.788
1       tile 1      tile 5      142.688 to 268.180
2       tile 2      tile 6      282.080 to 407.572
3       tile 3      tile 7      421.472 to 546.964
======  ==========  ==========  ====================

The exact positions are in the compact top's DEF and in its LEF,
``build/handoff/release-2.0/jlte_top/jlte_top.lef``. Inside the block, the
wire of each fabric port runs on M7 across its tile and the core margin to
the port's buffer in the spine, at least 60.2 um with no repeater, because
no cell stands over a tile. That wire lies on the block's side of the
470 ps budget. A chip route to a fabric pin arrives on M7 from the die
edge. The channels' formats and rules of section 7 are unchanged.

11.3. Power hookup
------------------

The bump array keeps its 50 um pitch and its alternation of VDD and VSS.
Its four rows stand 25 and 75 um either side of the spine's centre line
(y = 83.025 um), and its columns on the die's centre line (x = 275.13 um)
and every 50 um from it, so that the outermost columns stand over the SRAM
pairs at the spine's ends. In the block's coordinates the bump centres lie
at x = 25.13 + 50i and y = 8.025 + 50j um (i from 0 to 10, j from 0 to 3),
VDD where i + j is odd. Against releases 1.0 and 1.1 the columns move by
half a pitch, one column is added, and the rows lie 8.235 um lower in the
block. The outer rows' 16 um pads lie inside the die.

11.4. Scan hookup
-----------------

The chains keep their order through the tiles and the top, and each tile
still contributes 966 or 967 flip-flops to each chain. The six flip-flops
of release 1.1's forbidden stop, which the ECO kept off the chains, are
scan flip-flops in release 2.0, so the top's own share is 859 flip-flops in
every chain. Six chains gain one flip-flop, and every chain then has an odd
length and returns its input inverted. Scan patterns for the chip must
therefore be generated from release 2.0's netlist. The chain lengths are
given below, those of release 2.0 from run ``top-compact-signoff`` and
those of release 1.1 from run ``clean-signoff-1.1b``.

=============  ======================  ======================
chains         releases 1.0 and 1.1    release 2.0
=============  ======================  ======================
0              8,586, non-inverting    8,587, inverting
1, 2, 4, 5, 6  8,594, non-inverting    8,595, inverting
3, 7           8,595, inverting        8,595, inverting
=============  ======================  ======================

11.5. Unchanged items
---------------------

The items below are those of release 1.1, unchanged in release 2.0.

==========================  ==============================================================
item                        in release 2.0
==========================  ==============================================================
ports                       names, directions and widths, held to release 1.1's by
                            ``make check-compact-ports``
clocks and resets           ``clk``, ``tck``, ``aclk`` made inside the block, and the
                            reset sequencing of section 5
port budgets                ``fab_`` 470 ps, ``axi_`` 850 ps, ``tap_`` half the ``tck``
                            period
other signal pins           AXI, TAP, clock, reset and scan pins in the centre channels,
                            at release 1.0's x positions and layers (M5 and M7), those
                            of the north edge at its new height
function and registers      release 1.1's, with the forbidden stop of section 10
tile                        release 1.1's tile and views, the abstract and pin order of
                            section 3
scan chain order            tiles 0, 1, 2, 3, 7, 6, 5, 4, then the top's own flip-flops
supply pins                 the M9 stripes of VDD and VSS
IR-drop share               1.9% in the top and 0.5% in each tile
TAP and fabric hookup       sections 6 and 7, apart from the fabric pins of section 11.2
==========================  ==============================================================

12. Release 3.0
===============

Release 3.0 is the 1.2 GHz grade of release 2.0 (Jonkoping-LTE
specification, section 15). Its function, registers, ports, outline, pins,
bumps, pin order, scan chain order and reset sequencing are release 2.0's,
and both levels are laid out afresh for a core clock of 833 ps.

12.1. What changes
------------------

The items that change for the chip are given below.

==========================  ==============================================================
item                        release 3.0
==========================  ==============================================================
``clk``                     833 ps in functional and MBIST mode, 10 ns in scan shift
``aclk``                    1,666 ps, ``clk`` divided by 2 inside the block
port budgets                ``fab_`` 416 ps and ``aclk_phase`` 416 ps of ``clk``,
                            ``axi_`` 751 ps of ``aclk``, ``tap_`` half the ``tck``
                            period
tile port budgets           292 ps inside the block, between the tile and the spine
fabric registers' clock     the budgets count from the mean clock arrival of the top's
arrival                     own 6,141 ``clk`` registers (section 12.2)
power                       the sign-off runs' figures at the virus load (section 12.2)
timing views                new Liberty models at SS, TT and FF for both levels, new
                            netlists, SPEF and SDC
IR maps                     new maps, the top's on 5.66 mW per SRAM (estimate)
scan chain lengths          8,595 flip-flops in every chain, each inverting, since the
                            top's flip-flops are stitched anew by location (release 2.0:
                            8,587 in chain 0); patterns come from release 3.0's netlist
==========================  ==============================================================

The chip times the ``axi_`` paths as two ``clk`` cycles with ``aclk_phase``
as the reason, as in section 4, now 1,666 ps.

12.2. Clock arrival and power
-----------------------------

The ``fab_`` and ``axi_`` budgets count from the mean clock arrival of the
top's own registers, the tiles' registers left out, as the top's sign-off
session and the project's flat timing count them. That arrival is given
below from flat timing of the final layouts (run ``clean-signoff-3.0b``).

=========  ==================  =============  =============
clock      registers           mean at SS     mean at FF
=========  ==================  =============  =============
``clk``    6,141               395.7 ps       237.8 ps
``aclk``   746                 421.2 ps       233.5 ps
=========  ==================  =============  =============

The chip's fabric registers see a ``fab_`` output 416 ps after that
arrival at the latest, and must launch a ``fab_`` input so that it arrives
at most 416 ps after it.

Virus power at SS over the virus window, from run ``signoff-window``, is
3.55 mW for each tile, 3.0% of it leakage, and 73.02 mW for the top with
its eight tiles and four SRAMs, 0.9% of it the top's own leakage (estimate,
on the SRAM power of 5.66 mW). Release 2.0's figures are 3.06 mW and
63.94 mW.
Neither level holds an SLVT cell.

12.3. Unchanged items
---------------------

The outline (550.26 by 166.05 um), the ``fab_`` pins on M7 at the south and
north edges of section 11.2, the other signal pins, the bump array of
section 11.3, the M8 and M9 supply mesh, the tile's outline, pins and pin
order of section 3, the scan chain order of section 11.4, the TAP and
fabric hookup and the IR-drop share of 1.9% in the top and 0.5% in
each tile are release 2.0's.


13. Release 2.1
===============

Release 2.1 is release 2.0's compact top laid out again at 1.06 GHz for
less power and fewer cells (Jonkoping-LTE specification, section 16). Its
function, registers, ports, clocks, budgets, outline, pins, bumps, grid
and tile are release 2.0's, and so are its floorplan and placement, so
its views replace release 2.0's one for one.

13.1. What changes
------------------

The items that change for the chip are given below.

==========================  ==============================================================
item                        release 2.1
==========================  ==============================================================
power                       63.49 mW over the virus window with tiles and SRAMs, 7.04 mW of
                            it the top's own logic (release 2.0: 63.94 and 7.49 mW)
timing views                new Liberty models of the top at SS, TT and FF, a new netlist,
                            SPEF and SDC; the tile's views are release 1.1's
fabric registers' clock     the budgets count from the mean clock arrival of the top's
arrival                     own ``clk`` registers, which the new clock tree moves
                            (section 13.2)
IR maps                     new maps of the top, on 5 mW per SRAM (estimate)
==========================  ==============================================================

13.2. Clock arrival and power
-----------------------------

The ``fab_`` and ``axi_`` budgets count from the mean clock arrival of the
top's own registers, the tiles' registers left out. Release 2.1's tree of
regular threshold buffers reaches them later than release 2.0's. The
arrivals below come from flat timing of the final layouts (run
``clean-signoff-2.1b``).

=========  ==========  ===============  ===============  ===============  ===============
clock      registers   2.1 mean at SS   2.1 mean at FF   2.0 mean at SS   2.0 mean at FF
=========  ==========  ===============  ===============  ===============  ===============
``clk``    6,146       478.4 ps         257.6 ps         383.3 ps         229.3 ps
``aclk``   746         500.1 ps         263.3 ps         394.1 ps         213.1 ps
=========  ==========  ===============  ===============  ===============  ===============

The chip's fabric registers see a ``fab_`` output 470 ps after that
arrival at the latest, and must launch a ``fab_`` input so that it arrives
at most 470 ps after it, as in release 2.0. The chip's clock tree must
therefore be balanced against release 2.1's arrival, which the top's new
Liberty models carry.

Virus power at SS over the virus window, from run ``release-2.1-cells``,
is 63.49 mW for the top with its eight tiles and four SRAMs (estimate, on
5 mW for each SRAM), 7.04 mW of it the top's own logic, against 63.94 mW
and 7.49 mW in release 2.0 (run ``signoff-window``). The tile's 3.06 mW
is release 1.1's, and neither level holds an SLVT cell.

13.3. Unchanged items
---------------------

The outline (550.26 by 166.05 um), the pins of section 11.2, the bump
array and supply hookup of section 11.3, the scan chains' lengths and
polarity of section 11.4 (each inverting, 8,587 flip-flops in chain 0 and
8,595 in the others), the clocks and port budgets of section 4, the tile and
its views, and the IR-drop share of 1.9% in the top and 0.5% in each tile
are release 2.0's.
