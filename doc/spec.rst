===========================
Jonkoping-LTE specification
===========================

1. Design
=========

Jonkoping-LTE is the memory-ordering litmus test engine of the multicore
validation chip, built in ASAP7 for a core clock of 1.06 GHz. Eight copies of
one logic-only tile each act as one agent. A tile's four thread sequencers
issue loads and stores into the chip fabric with a random skew before each
operation, the eight load values that an iteration observes form a 64-bit
tuple, and a CAM of allowed outcomes sorts the tuple into one of 32 bins. A
tuple that no entry allows is forbidden and counted in bin 31.

The top programs the tiles from an AXI4-Lite port, drains their bin counters
into a histogram of 64 tests by 32 bins held in four SRAMs, and biases the
thread skews toward the allowed outcomes seen least often. A user data
register on the chip's IEEE Std 1149.1 TAP starts the MBIST of the SRAMs and
reads its result.

The data flow is as follows. An AXI write reaches the program broadcast,
which sends configuration words down the spine to one tile or to all. At
START each tile runs iterations of its program. Requests leave the tile's
north edge, pass the tile's attach stage in the spine and the fabric port
stage at the block edge, and enter the fabric. Responses return by the same
two stages to the tile, whose capture unit builds the tuple and whose
classifier increments one bin counter per iteration. Drains read the
counters of all tiles at once into the histogram accumulator, which updates
the SRAMs. The feedback controller reads the running test's counts and sends
a new skew bias to all tiles. The ports, formats, registers and the order
of concurrent requests are specified in the Jonkoping-LTE interface
specification.

2. Levels and names
===================

The design is built in two levels. The constraints, scripts and sign-off
configurations use the names below.

========================  =============  ==========================================  =============================  =================================
level                     module         instances                                   routing layers                 cells placed (estimate)
========================  =============  ==========================================  =============================  =================================
tile, hardened partition  ``jlte_tile``  ``u_tile0`` to ``u_tile7`` in ``jlte_top``  M1 to M6                       24,000
top                       ``jlte_top``   the block                                   M1 to M7, M8 and M9 for power  14,000 of its own, and four SRAMs
========================  =============  ==========================================  =============================  =================================

The tile is instantiated eight times without parameter overrides and takes
its number from the strapped input ``tile_id``. Its one sizing parameter is
``ALLOWED_ENTRIES``, the number of CAM entries, between 16 and 32 (section
11.1). SRAMs, clock gates, the clock divider and synchronizers sit behind the
wrappers listed below.

================  ====================================================================================
wrapper           contents
================  ====================================================================================
``jlte_sram``     one ``fakeram_256x64`` and the MBIST port multiplexer
``jlte_clkgate``  one ``ICGx1_ASAP7_75t_R``, its test enable tied to ``test_mode``
``jlte_clkdiv``   divide-by-2 of ``clk`` making ``aclk`` and ``aclk_phase``, bypassed by ``test_mode``
``jlte_sync2``    two-stage synchronizer of plain flip-flops without reset
``jlte_rstsync``  reset synchronizer of both edges, without asynchronous clear
================  ====================================================================================

3. Clocks
=========

The clocks are listed below. Their SDC names are fixed.

========  =====================================================  ==============================  ========================================
SDC name  source                                                 period                          contents
========  =====================================================  ==============================  ========================================
``clk``   input port ``clk``                                     943 ps, 10 ns in ``shift``      tiles, spine, histogram, feedback, MBIST
``aclk``  ``jlte_clkdiv`` in ``jlte_top``, ``clk`` divided by 2  1,886 ps, ``clk`` in ``shift``  AXI4-Lite slave and registers
``tck``   input port ``tck``                                     40 ns, asynchronous             TAP user data register
========  =====================================================  ==============================  ========================================

``clk`` and ``aclk`` are timed as related clocks, and paths between them need
no synchronizer. Because ``aclk`` is made inside the block, the block gives
the AXI master outside ``aclk_phase``, a registered ``clk``-domain output
that is 1 in the ``clk`` cycle ending on a rising edge of ``aclk``. The
divider stops ``aclk`` only while both the core and the AXI resets are
asserted. The clock enters the top at the centre of the spine and the tree is
balanced to the attach stages against the insertion delay that the tile
views give.

Each crossing of ``tck`` uses a synchronizer or a held word, as listed
below. The clock-domain crossing check of sign-off lists the held word as
qualified.

=====================  =======  =====================================  ===================================================================================
from                   to       signals                                method
=====================  =======  =====================================  ===================================================================================
``tck``                ``clk``  MBIST request (update register bit 0)  ``jlte_sync2``, then edge detection
``trst_n``             ``clk``  MBIST controller reset                 two-stage synchronizer
``clk``                ``tck``  MBIST running and done                 ``jlte_sync2``
``clk``                ``tck``  four MBIST fail flags                  held word, final one cycle before done and captured only with the synchronized done
``rst_n``, ``arst_n``  ``clk``  core and AXI-domain resets             ``jlte_rstsync``
=====================  =======  =====================================  ===================================================================================

4. Resets
=========

The block has one active-low reset per domain, ``rst_n`` for the core,
``arst_n`` for the AXI slave and ``trst_n`` for the TAP. No ASAP7 scan flip-flop has an
asynchronous reset, so the ``clk`` and ``aclk`` flip-flops use
synchronous reset. ``jlte_rstsync`` passes both edges of ``rst_n`` and of
``arst_n`` through two ``clk`` flip-flops. An asynchronous assertion would
otherwise reach the synchronous-reset flip-flops through their D logic at any
point of the cycle, unchecked by timing, and could clear part of a histogram
address while the write enable stays set. The AXI-domain reset is
synchronized in ``clk`` and sampled by ``aclk`` flip-flops, which is safe
because the two clocks are related.

The core reset reaches the tiles through a three-stage pipeline in the top.
Each tile's attach stage and fabric channel leave reset from the same stage
of that pipeline as the tile, so the spine never accepts a response for a
tile that is still in reset. ``aclk`` keeps running during ``rst_n`` alone
or ``arst_n`` alone, so the domain that is not in reset sees no glitch and no
frozen handshake. While both are asserted the divider holds ``aclk`` low,
and after both end the AXI-domain reset is stretched until ``aclk`` has had
two edges in reset.

The TAP user data register follows IEEE Std 1149.1 and is cleared by
``trst_n`` asynchronously, so it clears with ``tck`` stopped. Its
flip-flops stay out of the scan chains. A ``clk``-synchronized copy of
``trst_n`` holds the MBIST controller in reset, so MBIST cannot start while
the TAP is in reset, whatever state the register powered up in. The release
of ``trst_n`` needs no recovery margin against ``tck``, because the register
holds its value while the TAP controller keeps ``tap_sel`` at 0 after a TAP
reset.

The following table gives what each reset alone clears and keeps, and its
minimum length.

+------------+------------------------------------+------------------------------------+----------------+
| reset      | clears                             | keeps                              | minimum length |
+============+====================================+====================================+================+
| ``rst_n``  | the tiles, spine stages, histogram | the histogram SRAMs (unless MBIST  | 16 ``clk``     |
|            | accumulator, feedback controller   | was running), the AXI registers    | cycles         |
|            | and MBIST controller, and so the   | with the run generation and a      |                |
|            | running test, which ends as        | pending START, the TAP user data   |                |
|            | aborted                            | register, ``aclk``                 |                |
+------------+------------------------------------+------------------------------------+----------------+
| ``arst_n`` | the AXI slave and its registers,   | the core, which finishes a running | 16 ``clk``     |
|            | the run generation among them      | test with its final drain          | cycles         |
+------------+------------------------------------+------------------------------------+----------------+
| ``trst_n`` | the TAP user data and update       | the core and the AXI slave         | 20 ns          |
|            | registers, and through the         |                                    |                |
|            | synchronized copy the MBIST        |                                    |                |
|            | controller                         |                                    |                |
+------------+------------------------------------+------------------------------------+----------------+

The minimum lengths cover the deepest chain that each reset must clear. The
core reset takes 2 cycles through the synchronizer and 3 through the tile
pipeline, and needs one edge in reset at the last stage and 2 more cycles
until the tile's and the spine's output registers show reset values, which
is 8 cycles. The AXI reset takes 2 cycles through the synchronizer and needs
two ``aclk`` edges in reset, which is 6 cycles. Both are set to 16 cycles, at
least twice the need. ``trst_n`` clears its register at once, and 20 ns also
gives the synchronized copy more than 4 ``clk`` cycles. The lengths are the
same when the resets are asserted together.

No port accepts a transfer while the logic behind it is in reset. The
response ready of a fabric channel is 0 until its tile's stage of the reset
pipeline ends, the AXI ready outputs are 0 while the AXI domain is in reset
or ``aclk`` is stopped, and the TAP user data register holds 0 while
``trst_n`` is low. An AXI access that needs the core while only ``rst_n`` is
asserted waits for the core. The interface specification, section 3, gives
the port values and release times.

After any core reset, the top issues no START for 1,024 cycles, the longest
time that the fabric may take to answer. A response that was in the fabric
when the reset came therefore reaches its tile while no run is active, and
the tile drops it because its tag is not outstanding. The run generation in
the tag is a second guard against stale responses after ``rst_n`` alone.

5. Modes
========

Three modes are timed, with fixed names.

=========  ================================================  =====================================
mode       clocks                                            case analysis
=========  ================================================  =====================================
``func``   ``clk`` 943 ps, ``aclk`` 1,886 ps, ``tck`` 40 ns  ``test_mode`` = 0, ``scan_en`` = 0
``shift``  ``clk`` 10 ns, divider bypassed                   ``test_mode`` = 1, ``scan_en`` free
``mbist``  as ``func``                                       MBIST select in the SRAM wrappers = 1
=========  ================================================  =====================================

The tile has ``func`` and ``shift`` only, since MBIST does not reach it.
Scan capture for stuck-at test is applied at the shift clock. With the
divider bypassed no mode would otherwise time the capture paths, so
``shift`` leaves ``scan_en`` free and times shift and capture paths together
at 10 ns.

6. Tile
=======

6.1 Units
---------

The tile is arranged from its north edge inward. Its units are listed in the
order of the data flow.

=============================  ============================================================================  =============================================
unit                           function                                                                      main storage
=============================  ============================================================================  =============================================
configuration port             takes the program broadcast for this ``tile_id``                              control registers
thread sequencers (4)          up to 16 operations each, program counter, 16-bit LFSR, 7-bit skew counter    4 x 16 program words, rows clock gated
issue arbiter and fabric port  round robin over eligible threads, request and response registers, tag table  128-bit request, 72-bit response, 64 tag bits
outcome capture                pass-number check, places each load byte in the tuple                         64-bit tuple
classifier                     ``ALLOWED_ENTRIES`` masked entries, lowest match wins, no match is forbidden  one clock gate per 32-bit field of an entry
bin counters                   32 saturating 32-bit bins and 3 status counters, read-and-clear drain         1,120 flip-flops
=============================  ============================================================================  =============================================

A CAM entry of 134 bits is written in 32-bit words. With one clock gate per
field, no field needs a hold multiplexer, which saves about 100 multiplexers
per entry against a single gate per entry. The entries change only by
configuration, so the classifier's switching comes from the compare trees
and the pipeline registers.

6.2 Fixed latencies
-------------------

Two latencies are fixed. A skew counter that expires in cycle t puts its
request into the fabric port register at the end of cycle t when its thread
wins arbitration and the register is free. The zero detect of the counter
feeds the arbiter, and the grant loads the register in the same cycle. A
thread that loses arbitration or meets backpressure waits and counts a slip.

The last response of an iteration reaches its bin counter within 5 cycles of
entering the tile. The five stages are the input register, the tuple update,
the CAM compare, the match reduction with bin selection, and the counter
update. An iteration ends when every thread has retired its last operation,
the tag table is empty and the counter has been written. The sequencers
restart in the cycle in which the counter is written, and a tag is
therefore free before it is issued again.

6.3 Throughput
--------------

An iteration of eight loads and four stores with zero skew, over a fabric
that answers 4 cycles after taking a request, adds up as follows.

===========================================  ======
step                                         cycles
===========================================  ======
issue, one request per cycle                 12
attach stage and fabric port stage, outward  2
fabric                                       4
fabric port stage and attach stage, inward   2
classification                               5
total, one iteration start every             25
===========================================  ======

The number of CAM entries does not enter this sum. A drain reads and clears
one counter per cycle while classification goes on, so drains do not slow
the iterations. The testbench measures the figure as ``iteration_cycles``,
and the sign-off goal is at most 25.

7. Top
======

7.1 Units
---------

The units of the top are listed below.

=============================  ================================================================================================================
unit                           function
=============================  ================================================================================================================
spine attach stage             one module for all eight tiles, one register stage on each wide interface, bit order equal to the tile pin order
fabric port stage              one register stage on each fabric channel at the block edge
core reset pipeline            three stages, one tap per tile, attach stage and channel
program broadcast              AXI ``CONFIG`` writes and run commands to one tile or all
histogram accumulator          sums one bin over eight tiles and updates the SRAM word
skew-feedback controller       after each periodic drain picks the least-seen allowed bin and broadcasts its bias
AXI4-Lite slave and registers  32-bit data, ``aclk`` domain
MBIST controller               March C- on all four SRAMs in parallel at ``clk`` speed
TAP user data register         MBIST start and result, ``tck`` domain
=============================  ================================================================================================================

7.2 Spine stages
----------------

Each request stage, in the attach stage and in the fabric port stage, is a
two-entry skid buffer whose ready output comes from a flip-flop. A single
register with ready from its own state passes a request only every second
cycle, which stretches an iteration from 25 to 36 cycles. A single register
with ready passed through chains the ``fab_`` ready input, which arrives at
470 ps, combinationally to the tile pin, where it would arrive near 700 ps
against the 330 ps budget. A tile takes a response in any cycle out of
reset, so the response stages are single registers, and their ready is a
flip-flop held at 1 outside reset. Both choices keep the round trip at 2
cycles each way.

7.3 Histogram
-------------

The histogram holds 64 tests by 32 bins of 32-bit saturating counts in four
``fakeram_256x64`` macros of 256 words by 64 bits (16.72 by 42 um, pins on
M4 along one long edge). A count is placed as follows.

================  =============================================================
field             bits of the count's index
================  =============================================================
SRAM (bank)       ``bin[2:1]``
word address      ``{test[5:0], bin[4:3]}``
half of the word  ``bin[0]``, the even bin in [31:0] and the odd bin in [63:32]
================  =============================================================

A word holds two adjacent bins, and the macro has one port and no write mask.
The accumulator therefore holds the even bin's sum for one cycle and updates
each word once, with one read and one write for the pair. Updating the bins
one by one would let the odd bin read the word before the even bin's write
and then overwrite it, losing 16 of 32 bins at every drain. A drain of 32
bins occupies each bank 2 cycles in 8, which leaves room for feedback and
AXI reads.

The first drain of a run writes its sums instead of adding them, and CLEAR
writes 0 to a test's row, so the histogram never adds onto power-up contents
or an earlier test. MBIST leaves all words 0. The kit's simulation model of
the macro ORs each write into the old word, so simulation uses the project's
own model of the macro, a single-port memory that returns the old word after
each access and can hold one stuck bit on request.

7.4 MBIST
---------

The MBIST controller runs March C- on the four SRAMs in parallel, with the
elements w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0 on words of
all zeros and all ones. That is 10 accesses per word and 2,560 cycles for 256
words. Each SRAM has its own fail flag. The fail flags are final one cycle
before done, and only the synchronized done lets the user data register
capture them. MBIST starts only when no run, drain or CLEAR is active, and
functional access to the SRAMs waits while it runs.

8. Floorplan
============

8.1 Tile
--------

The tile is a 2.2:1 rectangle at 58% utilization. Its outline follows from
the cell count as below, with an average cell of 0.157 um² (28% flip-flops
at 0.29 um² and logic near 0.10 um²).

===================  =============================
quantity             value at the estimate
===================  =============================
cells placed         24,000
cell area            3,770 um²
outline area at 58%  6,500 um²
outline at 2.2:1     about 120 by 54 um (200 rows)
===================  =============================

The outline is recomputed from the measured count of the first synthesis.
All 335 signal pins sit on the north edge, in the order of the attach stage
from west to east: clock, reset and strap (5), configuration (49), fabric
request (130), fabric response (74), drain (40), status (19) and scan (18).
The pins are on M5, or on M3 where an M5 strap takes the place. At 120 um
this is one pin every 0.36 um, against 0.096 um for two M5 tracks.
The interface specification, section 5, lists the pins in this order.

The units are arranged from the edge inward. A band along the north edge
holds the port registers. The sequencers and the arbiter stand behind the
request pins, the capture unit and the CAM behind the response pins, and the
bin counters behind the drain pins. The CAM stays out of the edge band, so
that straps added over it never take the tracks that the edge needs.

8.2 Top
-------

The top places the tiles in two rows of four, with channels of at most
10 um between them. The bottom row stands at R0 and the top row at MX, so
every tile faces the horizontal spine between the rows with the same pin
order from left to right. Each attach stage sits in front of its tile.
Tiles 0, 1, 4 and 5 reach the fabric ports at the west end of the spine, and
tiles 2, 3, 6 and 7 at the east end. At the estimate the block is about 510
by 170 um (four tiles and three channels across, two tiles and the spine
high).

The spine height follows from the pins at its ends, as below. The top has no
horizontal routing layer free over a tile, so the end pins use M4 and M6 at
two tracks a pin.

=======================================================================  ==============
quantity                                                                 value
=======================================================================  ==============
``fab_`` pins at each end, 4 channels of 130 and 74                      816
pins per um of edge, M4 at 48 nm and M6 at 64 nm pitch                   18.2
edge needed for 816 pins                                                 45 um
edge needed for about 1,000 pins, with the AXI and TAP ports at one end  55 um
spine height at its ends                                                 at least 60 um
=======================================================================  ==============

The AXI, TAP, clock, reset and scan ports (158) therefore enter through the
centre channels, from the north and south edges on M5 and M7. A 10 um channel
holds 182 pins per edge at two tracks a pin, so the AXI ports (128) can use
the north edge and the other 30 the south edge. The pin plan is checked for
pitch before the first global route.

The four SRAMs stand upright in the middle of the spine, 42 um tall, two on
each side of the accumulator. Their pins are on the west edge at R0, so the
two west of the accumulator are placed MY and the two east at R0, and all
pin edges face the accumulator.

9. Power grid and IR drop
=========================

9.1 Grid
--------

The power grid uses the layers below.

=====  ==============  =======================================================================
level  layers          use
=====  ==============  =======================================================================
tile   M1, M2          standard-cell rails
tile   M5, M6          straps, the M6 straps being the tile's supply pins
top    M1, M2, M5, M6  rails and straps of the spine, with M5 and M6 straps crossing the SRAMs
top    M7              straps over the tiles and the spine
top    M8, M9          mesh fed from a 50 um bump array alternating VDD and VSS
=====  ==============  =======================================================================

Inside the top, a tile's M6 straps are fed only where the M7 straps cross
them, so the tile's own analysis takes those crossings as its sources. The
four SRAMs put 20 mW into about 2,800 um² (estimate), several times the
power density of the tiles. The bump array is therefore aligned so that one
VDD and one VSS bump stand over the SRAM cluster, and M5 to M7 straps cross
the macros, which block M1 to M4.

9.2 IR budget
-------------

The static IR drop limit is 3% per rail at 1.25 times the power-virus load,
at the SS corner (0.63 V) like the other targets. Drop is linear in load, so
the limit equals 2.4% at the virus load, which is what sign-off simulates.
The budget is shared between the levels as below.

====================================  =========================  ===========  ====
share                                 load                       % of 0.63 V  mV
====================================  =========================  ===========  ====
total                                 1.25 times the virus load  3.0          18.9
total                                 virus load                 2.4          15.1
tile, from the M7 crossings           virus load                 0.5          3.2
top, from the bumps to the tile pins  virus load                 1.9          12.0
====================================  =========================  ===========  ====

The top takes most of the budget because its thin M9 and the 50 um bump
spacing carry most of the drop, while no cell of a tile is far from an M7
crossing. The IR figures of the top rest on the SRAM power of 5 mW per
macro accessed every cycle and are estimates.

10. Port budgets
================

The port budgets are given below. Uncertainty is 28 ps for setup and 8 ps
for hold in every mode, and OCV is 5%.

==================================================================  ======================  ========
ports                                                               input and output delay  clock
==================================================================  ======================  ========
tile ``freq_``, ``frsp_``, ``cfg_``, ``drn_``, ``sts_``, ``rst_n``  330 ps                  ``clk``
top ``fab_``                                                        470 ps                  ``clk``
top ``axi_``                                                        850 ps                  ``aclk``
top ``tap_``                                                        50% of the period       ``tck``
==================================================================  ======================  ========

``tile_id`` and ``test_mode`` are static. The top's ``rst_n`` and ``arst_n``
enter synchronizers, and ``trst_n`` is an asynchronous clear. Targets are set
at SS, 0.63 V and 100 C, and hold is also checked at FF.

11. Size
========

11.1 Tile
---------

The cell estimate per tile unit at 24 entries, before repair buffers, is
given below.

============================================  ==========  ======
unit                                          flip-flops  cells
============================================  ==========  ======
CAM storage and compare                       3,600       7,200
bin counters and drain                        1,120       2,400
sequencers                                    1,500       3,600
arbiter, fabric port, capture, configuration  600         1,500
total before buffers                          6,820       14,700
============================================  ==========  ======

Repair and clock buffers add 25 to 40%, which gives 18,400 to 20,600 cells at
24 entries. An entry holds 134 bits with its compare and write logic, about
400 placed cells, so 32 entries give 21,600 to 23,800 cells. The entry count
moves the size most and does not change the throughput. ``ALLOWED_ENTRIES``
is set once so that the placed tile comes nearest 24,000 cells, and the
estimate is corrected where the range of 16 to 32 cannot reach it.

The value chosen and the measured cell counts are set from the first
synthesis and recorded with that run in runs/. The tile outline and the top
die follow from them.

11.2 Top
--------

The top's own logic is estimated below.

============================================  ==========  ====================
unit                                          flip-flops  cells before buffers
============================================  ==========  ====================
attach and fabric port stages, 770 per tile   6,200       9,500
registers, accumulator, feedback, MBIST, TAP  2,000       5,000
total                                         8,200       14,500
============================================  ==========  ====================

With 25 to 40% of buffers this gives 18,100 to 20,300 cells placed, above
the requirement's estimate of 14,000, because the skid buffers double the
request stages. The first synthesis records the measured count.

11.3 SLVT share
---------------

SLVT cells may make up at most 25% of the cells of each partition. The
project's own check counts them on the routed netlist of the tile and of the
top, together with the cells placed, utilization, channel width, clock skew
and insertion delay.

12. Verification
================

12.1 Models
-----------

A Python reference model gives the expected bins and histogram for the
testbench's cases. Two Murphi models check the fabric-port protocol (tags,
out-of-order responses, fences, backpressure, the iteration hold and a reset
message) and the classify, count and drain pipeline with the single-port
SRAM, cycle by cycle, for ownership, data, order and deadlock. ``make model``
runs them outside CI.

12.2 Testbench runs
-------------------

One self-checking testbench of ``jlte_top`` serves both levels, the tile
through instance ``u_tile0``. Its fabric model answers a set number of
cycles after taking a request (4 by default), in order or at random. The
runs are listed below.

+--------------------------------+----------------------------------------------------------------+
| run                            | what it checks                                                 |
+================================+================================================================+
| ``+test=classify``             | CAM cases (lowest match, masks, forbidden to bin 31, invalid   |
|                                | entries), entry words written in random order, drains, AXI     |
|                                | read of all 32 bins against the expected counts                |
+--------------------------------+----------------------------------------------------------------+
| ``+test=throughput``           | zero skew, 8 loads and 4 stores per tile, fabric latency 4,    |
|                                | prints ``FIGURE iteration_cycles N``, the longest interval     |
|                                | between iteration starts on any tile                           |
+--------------------------------+----------------------------------------------------------------+
| ``+test=virus``                | the power workload: every tile at full rate with 16 operations |
|                                | per thread, every skew generator running, the CAM matching     |
|                                | every cycle, drains back to back                               |
+--------------------------------+----------------------------------------------------------------+
| ``+test=ordering``             | out-of-order responses, fences, a 30-cycle skew before a       |
|                                | trailing store and a store response delayed 40 cycles, an      |
|                                | assertion that no tag is issued while outstanding, random      |
|                                | stretches of ``fab_req_ready`` low without loss or duplication |
+--------------------------------+----------------------------------------------------------------+
| ``+test=histogram``            | first drain writes, CLEAR of a row, one test number run twice, |
|                                | back-to-back drains, feedback choice and bias broadcast, AXI   |
|                                | reads during drains                                            |
+--------------------------------+----------------------------------------------------------------+
| ``+test=stale``                | store-buffering test with fabric memory holding values of an   |
|                                | earlier pass, read as the initial value 0                      |
+--------------------------------+----------------------------------------------------------------+
| ``+test=reset_core``           | ``rst_n`` alone at each cycle of an iteration with late        |
|                                | responses in the fabric, no response taken in reset, START     |
|                                | held for the quiet time, first tuples checked, an access in    |
|                                | the first cycle after reset                                    |
+--------------------------------+----------------------------------------------------------------+
| ``+test=reset_axi``            | ``arst_n`` alone in mid-traffic with the core running,         |
|                                | ``aclk`` running, an AXI access in the first cycle after reset |
+--------------------------------+----------------------------------------------------------------+
| ``+test=reset_all``            | all three resets at their minimum length together and alone,   |
|                                | at every cycle of an AXI-to-core transfer, from a random start |
|                                | state                                                          |
+--------------------------------+----------------------------------------------------------------+
| ``+test=mbist``                | MBIST through the TAP user data register passes on all four    |
|                                | SRAMs and leaves the histogram 0, ``trst_n`` low with ``tck``  |
|                                | stopped keeps MBIST off                                        |
+--------------------------------+----------------------------------------------------------------+
| ``+test=mbist_fail``           | with a stuck bit in SRAM 2 (``+sram_stuck_bank=2               |
|                                | +sram_stuck_bit=5``), MBIST reports SRAM 2 failed and the      |
|                                | others passed                                                  |
+--------------------------------+----------------------------------------------------------------+

12.3 Netlist and other simulations
----------------------------------

Sign-off runs the testbench on the RTL and on the netlists, with coverage and
mutants. The MBIST runs also start the final netlist from all ones, and the
histogram run starts it from a random state. A four-state reset simulation
checks that no control output is unknown after reset. A scan shift
simulation shifts a pattern through each chain at the shift clock and
compares it at ``scan_out``.

12.4 Sign-off
-------------

Each level has its own sign-off configuration with the limits of this
specification. The checks cover the testbench, equivalence, clock-domain
crossings, timing in every mode at SS and FF with extracted parasitics,
port budgets, electrical rules, layout, the power grid and static IR drop,
DRC and LVS. ``make signoff`` rebuilds both levels from a clean checkout and
runs them. A check that has not run, or that fails, stays on the pending
list of the sign-off configuration with its figure.

