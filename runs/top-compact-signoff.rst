First sign-off of the compact top, release 2.0
==============================================

The routed compact top of run ``top-compact-floorplan`` was signed off in
the build folder of the working checkout, with 8 threads and
``signoff/jlte_top_compact.toml``, and the project's own checks ran on it.
Two whole sign-off runs, a change to the bump array and the SRAM grid, and
runs of single checks on the final layout followed. The final layout is
that of commit fd339a7, whose digests ``signoff/release-2.0.digests``
records; its whole sign-off is the clean build's (run
``clean-signoff-2.0``).

First whole run
---------------

The layout of commit 3a8142b (25 minutes) ended SIGNOFF FAIL::

   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: _06947_ to _06986_
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: tap_tdi, trst_n
   FAIL  levels       0 of 1 items passed
         fail jlte_tile: no run of its own has judged this GDS
   FAIL  goals        5 of 6 items passed
         fail hold_slack_ns: 0.001528 (at least 0.003)
   ERROR record       run: runs/signoff.csv has no row for jlte_top_compact

The short and the port buffers are described in run
``top-compact-floorplan``, with their fixes: the tiles are closed on M2 to
M5 but for their pin strips, and every port keeps its buffer. The levels
check failed because make had streamed release 1.1's tile GDS again in this
build folder after the tile's own run had judged it; the tile's run was
repeated (SIGNOFF PASS, 29 passed). In a clean build the tile's GDS is
streamed once, before either run. Hold was 1.5 ps at sign-off against +4.1
ps in the flow's last session, and the routed hold repair with a 14 ps
margin, which flat timing needed too, covers it.

Second whole run
----------------

The layout of commit 0b764b8 ended SIGNOFF PASS with 29 checks passed,
mutants 30 of 30 and 18 of 20 (survivors 95 and 101, as in release 1.1),
24 of 24 gate-level runs, and every goal met. The run was made with
``--record``, which wrote the configuration's rows into
``runs/signoff.csv``::

   figures: die_area_um2=91371 cell_area_um2=4357.1 power_mw=58.579
            setup_slack_ns=0.027587 hold_slack_ns=0.012853
   SIGNOFF PASS jlte_top_compact: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR hot spots
------------

All own checks of that layout passed but one. The IR hot-spot report
(specification, section 9.3) found all four SRAMs over the 5.985 mV floor,
the pairs at the spine's ends standing 10 to 47 um from the nearest bump
column. Two changes followed. The bump columns were moved by half a pitch
to the die's centre line, so that the outermost columns stand over the SRAM
pairs, with a bump of each net 25 um above and below every SRAM's centre.
This moves no shape, since the mesh repeats every 6.25 um, and changes only
the feed points. The outer east SRAM still stood at 6.15 mV, so the SRAM
grid's M7 straps run at half the release top's pitch, 2.70 um. The drops
come from sign-off's IR check at the virus load, read by ``make
own-ir-compact``.

.. table:: SRAM pin drops at the virus load, against the 5.985 mV floor

   =================  ============  ============  ============
   SRAM, VDD and VSS  before        bump columns  and M7 straps
                                    moved         at half pitch
   =================  ============  ============  ============
   ``u_sram0``        10.32, 10.18    5.59, 5.95    5.13, 5.02
   ``u_sram1``        8.24, 7.53    5.03, 4.41    4.59, 3.93
   ``u_sram2``        8.21, 6.65    4.97, 4.43    4.47, 3.99
   ``u_sram3``        10.56, 9.32    6.15, 5.30    5.82, 4.73
   hot spots          9             1             0
   =================  ============  ============  ============

The first column gives the drop of each SRAM's hot-spot square, in mV, and
the others the SRAM's worst supply pin of each rail. The ninth hot spot of
the first report was the clock buffer beside ``u_sram2`` (6.71 mV VDD),
which cleared with the first change. The sum of both levels' worst drops at 1.25 times the virus
load went from 2.34% to 1.40% on VDD and from 2.23% to 1.21% on VSS. The
clearing lost no timing: the sign-off slack check of the final layout gave
+61.6 ps setup and +12.3 ps hold, against +27.6 and +12.9 ps before, and
the figures were recorded again with ``--record --only
size,routing,slack,power``.

Own checks of the final layout
------------------------------

Every own check passed on the final layout (``make own-checks-compact``
but for the IR part, which ran on the single-check run above).

.. table:: Own checks of the final compact top

   ==============================  ===================================================
   check                           result
   ==============================  ===================================================
   scan shift, 8 chains            pass in both simulators; top share 859 flip-flops
                                   a chain, 6,872 in all; chain lengths 8,587 and
                                   8,595 (seven chains), all inverting
   cells placed, SLVT share        27,688 own cells, 0% SLVT
   clock, SS                       ``clk`` skew 23.3 ps, mean insertion 380.3 ps;
                                   ``aclk`` mean +29.4 ps from ``clk``'s
   flat timing                     +29.9 ps setup at SS, +10.2 ps hold at FF
   floorplan                       channels 9.9 um, no cell over a tile, every
                                   ``fab_`` pin on M7 in its tile's x extent
   SRAM bars                       55 bars per net on every SRAM, 14 cuts each
   port list                       the same 41 ports as release 1.1
   IR hot spots                    none; worst SRAM pin 5.82 mV VDD, 0.16 mV under
                                   the floor
   ==============================  ===================================================

Each check was seen to fail on a bad input: a scan flop bridged out of its
chain (``jlte_top has 6872 scan flops, the chains pass 6871``), a fabric
pin moved into a channel (``MISS pin fab_req_data[0] lies outside the x
extent of u_tile0``), a bar stripped of its vias (``MISS u_sram0.u_ram VDD
bar ... has no via``), a port narrowed by one bit, a wrong macro name given
to the IR report, and flat timing with a bound above its slack.

Fabric paths
------------

The fabric ports' budget is 470 ps in every mode. The table gives the worst
slack of the paths through the ``fab_`` ports and between the attach-stage
and port-stage registers, from the sign-off slack check of the final layout
(``timing/MODE/CORNER/sta.tsv`` of the run), beside release 1.1's
(run ``clean-signoff-1.1b``).

.. table:: Worst slack of the fabric paths, hold at FF and setup at SS

   ======================  =========  ==================  ==================
   paths                   check      release 1.1         release 2.0
   ======================  =========  ==================  ==================
   ``fab_`` inputs         hold, FF   +11.1 ps (shift     +15.2 ps (shift
                                      +10.8)              +14.7)
   ``fab_`` outputs        hold, FF   +55.7 ps            +60.9 ps
   attach to port stage    hold, FF   +6.0 ps             +13.1 ps
   port to attach stage    hold, FF   +9.5 ps             +12.7 ps
   ``fab_`` inputs         setup, SS  +76.3 ps            +67.7 ps
   ``fab_`` outputs        setup, SS  +94.3 ps            +169.8 ps
   attach to port stage    setup, SS  +515.9 ps           +695.2 ps
   port to attach stage    setup, SS  +440.1 ps           +663.1 ps
   ======================  =========  ==================  ==================

Hold is given for the functional mode; shift and MBIST mode give the same
figures but for the inputs' shift figure shown. The shortest hold paths
between the two stages are scan shift paths from one stage's flop to the
next one's scan input.

Cells
-----

The compact top places 27,688 cells against release 1.1's 34,229 (``make
cell-origins ORIGINS_BUILD=build/jlte_top_compact``). The table compares
the added cells by net class with the baseline of run
``top-cell-origins``.

.. table:: Added cells by net class, release 1.1 and release 2.0

   ================  ===========  ===========
   net class         release 1.1  release 2.0
   ================  ===========  ===========
   fabric channels   5,500        2,661
   drain and status  1,393        342
   broadcast         1,143        405
   SRAM              753          551
   scan and reset    2,110        2,320
   clock             507          465
   other             2,686        726
   all added         14,092       7,470
   ================  ===========  ===========

Most of the saving is the noise cures at placement (8,110 placement
buffers in release 1.1, 2,538 here), and the fabric channels lost their
runs along the spine. Hold buffers rose from 1,502 to 2,814, of which 1,771
are on scan and reset paths, since the route's second hold repair pads
every end below 14 ps.

Not checked here: the whole sign-off of the final layout, which is the
clean build's.
