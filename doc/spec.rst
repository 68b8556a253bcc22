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
configurations use the names below. The cell counts are those placed in the
routed layouts, from the runs named in section 11.

========================  =============  ==========================================  =============================  =================================
level                     module         instances                                   routing layers                 cells placed
========================  =============  ==========================================  =============================  =================================
tile, hardened partition  ``jlte_tile``  ``u_tile0`` to ``u_tile7`` in ``jlte_top``  M1 to M6                       22,891
top                       ``jlte_top``   the block                                   M1 to M7, M8 and M9 for power  34,173 of its own, and four SRAMs
========================  =============  ==========================================  =============================  =================================

The tile is instantiated eight times without parameter overrides and takes
its number from the strapped input ``tile_id``. Its one sizing parameter is
``ALLOWED_ENTRIES``, the number of CAM entries, which the first synthesis set
to 32, the top of its range of 16 to 32 (section 11.1). SRAMs, clock gates,
the clock divider and synchronizers sit behind the wrappers listed below.

====================  ====================================================================================
wrapper               contents
====================  ====================================================================================
``jlte_sram``         one ``fakeram_256x64`` and the MBIST port multiplexer
``jlte_clkgate``      one ``ICGx1_ASAP7_75t_R``, its test enable tied to ``test_mode``
``jlte_clkdiv``       divide-by-2 of ``clk`` making ``aclk`` and ``aclk_phase``, bypassed by ``test_mode``
``jlte_sync2``        two-stage synchronizer of plain flip-flops without reset
``jlte_sync2_clear``  two-stage synchronizer of flip-flops with asynchronous clear
``jlte_rstsync``      reset synchronizer of both edges, without asynchronous clear
====================  ====================================================================================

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
divider stops ``aclk`` only after the core and the AXI resets have both been
asserted for 4 ``clk`` cycles (section 4). The clock enters the top at the
centre of the spine and the tree is balanced to the attach stages against
the insertion delay that the tile views give.

The clock trees of the routed levels measure as below at SS. The tile's
figures come from its clock report (``make report-clock``) after the rebuild
with the larger hold margin (run ``tile-hold-margin``), and the top's from
its clock report (``make BLOCK=jlte_top top-clock-report``) on the final
database of the top. A tile's latency in the top is the arrival at its clock
pin plus the tile's own insertion delay.

=====  ========  ======================================  ============================  =========================================
level  clock     register latency, least, mean and most  spread of the port registers  macros after the register mean
=====  ========  ======================================  ============================  =========================================
tile   ``clk``   184.1, 190.9 and 198.9 ps               8.0 ps                        none
top    ``clk``   200.1, 406.3 and 420.3 ps               14.9 ps                       tiles 9.7 to 22.7 ps, SRAMs 6.9 to 9.2 ps
top    ``aclk``  469.2, 475.6 and 481.9 ps               3.0 ps                        none
=====  ========  ======================================  ============================  =========================================

The tile's skew is 14.8 ps at SS and 13.4 ps at FF. Its tree was first built
to 17.3 ps of skew and 201.0 ps of insertion delay (run ``tile-cts-first``).
The earliest ``clk`` registers of the top arrive about 200 ps before the
mean, and their cause was not analysed. Timing with propagated clocks
includes them. Sign-off reads a port skew of 15.4 ps at the top against its
limit of 47.2 ps (run ``top-signoff-third``).

Each crossing of ``tck`` uses a synchronizer or a held word, as listed
below. The clock-domain crossing check of sign-off lists the held word as
qualified.

=====================  =======  =====================================  ================================================================================================================================
from                   to       signals                                method
=====================  =======  =====================================  ================================================================================================================================
``tck``                ``clk``  MBIST request (update register bit 0)  ``jlte_sync2``, then edge detection
``trst_n``             ``clk``  MBIST controller reset                 ``jlte_rstsync``
``clk``                ``tck``  MBIST running and done                 ``jlte_sync2_clear``, cleared by ``trst_n``, the two bits never changing in the same ``clk`` cycle
``clk``                ``tck``  four MBIST fail flags                  held word, changed one ``clk`` cycle before done rises, taken in ``tck`` when the synchronized done rises and held while it is 1
``rst_n``, ``arst_n``  ``clk``  core and AXI-domain resets             ``jlte_rstsync``
=====================  =======  =====================================  ================================================================================================================================

4. Resets
=========

The block has one active-low reset per domain, ``rst_n`` for the core,
``arst_n`` for the AXI slave and ``trst_n`` for the TAP. No ASAP7 scan
flip-flop has an asynchronous reset, so the ``clk`` and ``aclk`` flip-flops
use synchronous reset. ``jlte_rstsync`` passes both edges of ``rst_n`` and
of ``arst_n`` through two ``clk`` flip-flops. An asynchronous assertion would
otherwise reach the synchronous-reset flip-flops through their D logic at any
point of the cycle, unchecked by timing, and could clear part of a histogram
address while the write enable stays set. The AXI-domain reset is
synchronized in ``clk`` and sampled by ``aclk`` flip-flops, which is safe
because the two clocks are related.

The synchronized core reset passes a pipeline of three stages, whose last
stage has one flip-flop per tile. The top's own core logic and the MBIST
controller take their reset from the same last stage, so the whole core
enters and leaves reset in one cycle, 5 cycles after the port. Each tile's
attach stage and fabric port stage use the tile's own flip-flop. The
response ready of a fabric channel is a flip-flop loaded from the stage
before, so it is 1 in exactly the cycles in which its channel is out of
reset, and the spine never accepts a response for a tile still in reset.
The request stage of the fabric port stage takes its reset from the same
stage before, so ``fab_req_valid`` is 0 from the first cycle of a core
reset and the fabric takes no request that the tile would then drop. That
stage leaves reset one cycle before the attach stage, whose valid output is
still 0 in that cycle.

``aclk`` keeps running during ``rst_n`` alone or ``arst_n`` alone, so the
domain that is not in reset sees no glitch and no frozen handshake. The
divider holds ``aclk`` low only after both synchronized resets have been
asserted for 4 ``clk`` cycles and the five AXI handshake outputs
(``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid``) read 0. When the resets are asserted in operation, the AXI
flip-flops have by then taken their reset at two ``aclk`` edges. At power-up
the synchronizers and the history of the hold can start in any state and
show no edge. The divider then keeps running, with ``aclk_phase`` already 0,
until an ``aclk`` edge in reset has cleared the outputs, and if it stops
before any edge, the rest of the AXI domain takes its reset at the two
``aclk`` edges after the release. In the cycle after either reset ends the
hold, the divider is also set to its low phase, as the end of the hold sets
it. This changes nothing in silicon, but makes ``aclk`` known in four-state
simulation from an unknown start, where the hold stays unknown. After the
synchronized AXI reset ends, the AXI domain stays in reset for two more
``aclk`` edges, so it always sees a clean reset whichever of the two resets
ends first.

The TAP user data register follows IEEE Std 1149.1 and is cleared by
``trst_n`` asynchronously, so it clears with ``tck`` stopped. Its
flip-flops stay out of the scan chains. A ``clk``-synchronized copy of
``trst_n`` holds the MBIST controller in reset, so MBIST cannot start while
the TAP is in reset, whatever state the register powered up in. The
synchronizer that carries MBIST running and done into ``tck`` is cleared by
``trst_n`` as well, because the MBIST controller behind it is reset too.
Without the clear, with ``tck`` stopped, it would keep a done from before
the reset, and the first capture after it would show that done. The release
of ``trst_n`` needs no recovery margin against ``tck``, because the register
holds its value while the TAP controller keeps ``tap_sel`` at 0 after a TAP
reset, and the synchronizer settles within two ``tck`` edges.

The following table gives what each reset alone clears and keeps, and its
minimum length.

+------------+------------------------------------+------------------------------------+----------------+
| reset      | clears                             | keeps                              | minimum length |
+============+====================================+====================================+================+
| ``rst_n``  | the tiles, spine stages, histogram | the histogram SRAMs (unless MBIST  | 16 ``clk``     |
|            | accumulator, feedback controller   | was running), the AXI registers    | cycles         |
|            | and MBIST controller, and so the   | with the run generation, a pending |                |
|            | running test, which ends as        | START and a pending CLEAR, the TAP |                |
|            | aborted                            | user data register, ``aclk``       |                |
+------------+------------------------------------+------------------------------------+----------------+
| ``arst_n`` | the AXI slave and its registers,   | the core, which finishes a running | 16 ``clk``     |
|            | the run generation among them      | test with its final drain          | cycles         |
+------------+------------------------------------+------------------------------------+----------------+
| ``trst_n`` | the TAP user data and update       | the core and the AXI slave         | 20 ns          |
|            | registers, the MBIST status        |                                    |                |
|            | synchronizer, and through the      |                                    |                |
|            | synchronized copy the MBIST        |                                    |                |
|            | controller                         |                                    |                |
+------------+------------------------------------+------------------------------------+----------------+

The minimum lengths cover what each reset must clear. A reset pulse keeps
its length through the synchronizers and the pipeline, give or take the cycle
in which the port is sampled. The tile needs its reset for 2 cycles, because
its program words and CAM valid bits clear by loading the configuration data
register, which the first cycle of reset clears. The AXI domain must also see
a core reset at one ``aclk`` edge, to record an aborted run and to queue again
a CLEAR that the reset cut short. The core reset therefore needs 3 cycles at
the port. The AXI reset needs two ``aclk`` edges and the sampling cycle, which
is 5 cycles. Both are set to 16 cycles, at least three times the need, which
also covers the 4 cycles after which the divider stops when both are asserted.
``trst_n`` clears its register at once, and 20 ns gives the synchronized copy
more than 4 ``clk`` cycles. The lengths are the same when the resets are
asserted together.

No port accepts a transfer while the logic behind it is in reset. The
response ready of a fabric channel is 0 while its tile is in reset, the AXI
ready outputs are 0 while the AXI domain is in reset or ``aclk`` is stopped,
and the TAP user data register holds 0 while ``trst_n`` is low. An AXI access
that needs the core while only ``rst_n`` is asserted waits for the core. The
interface specification, section 3, gives the port values and release times.

5. Modes and scan
=================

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

The tile's 7,735 flip-flops form 8 chains of 966 or 967 flip-flops, stitched
by location after the first global placement. The kit's scan flip-flop has
only an inverted output, which drives the next scan input, so the data is
inverted at every stage of a chain. At the top, chain c runs from
``scan_in[c]`` through ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3``,
``u_tile7``, ``u_tile6``, ``u_tile5`` and ``u_tile4``, then through the
top's own flip-flops to ``scan_out[c]``. The order follows the two rows of
tiles as a snake, so that no link crosses the die. A chain of the top holds
8,586 to 8,595 flip-flops, 858 or 859 of them the top's own. The TAP user
data register and the SRAMs are not in the chains.

6. Tile
=======

6.1 Units
---------

The tile is arranged from its north edge inward. Its units are listed in the
order of the data flow.

=============================  =========================================================================================  =============================================
unit                           function                                                                                   main storage
=============================  =========================================================================================  =============================================
configuration port             takes the program broadcast for this ``tile_id``                                           control registers
thread sequencers (4)          up to 16 operations each, program counter, 16-bit LFSR, 7-bit skew counter                 4 x 16 program words, one clock gate per word
issue arbiter and fabric port  round robin over eligible threads, request and response registers, tag table               128-bit request, 72-bit response, 64 tag bits
outcome capture                pass-number check, places each load byte in the tuple                                      64-bit tuple
classifier                     32 masked entries, lowest match wins, no match is forbidden                                one clock gate per 32-bit field of an entry
bin counters                   32 saturating 32-bit bins sharing one incrementer, 3 event counters, read-and-clear drain  1,120 flip-flops, one clock gate per bin
=============================  =========================================================================================  =============================================

A CAM entry of 134 bits is written in 32-bit words. With one clock gate per
field, no field needs a hold multiplexer, which saves about 100 multiplexers
per entry against a single gate per entry. The entries change only by
configuration, so the classifier's switching comes from the compare trees
and the pipeline registers. At most one bin counts in a cycle, so the 32
bins share one saturating incrementer, and each bin is clocked only when it
counts, is drained or is reset.

6.2 Fixed latencies
-------------------

Two latencies are fixed. A skew counter that expires in cycle t puts its
request into the fabric port register at the end of cycle t when its thread
wins arbitration and the register is free. The zero detect of the counter
feeds the arbiter, and the grant loads the register in the same cycle. A
zero skew is found without the skew adder, which stays off this path. A
thread that loses arbitration or meets backpressure waits and counts a slip.

The last response of an iteration reaches its bin counter within 5 cycles of
entering the tile. The five stages are the input register, the tuple update,
the CAM compare, the match reduction with bin selection, and the counter
update. An iteration ends when every thread has retired its last operation,
the tag table is empty and the counter has been written. With the last
response at the tile port in cycle t, the counter is written at the end of
cycle t + 4 and the first operations of the next iteration are current in
cycle t + 5, so a tag is always free before it is issued again.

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

=============================  ====================================================================================================================
unit                           function
=============================  ====================================================================================================================
spine attach stage             one module for all eight tiles, one register stage on each wide interface, bit order equal to the tile pin order
fabric port stage              one register stage on each fabric channel at the block edge
reset unit                     synchronizers, the three-stage core reset pipeline with one tap per tile, the divider hold and the AXI reset stretch
program broadcast              run words, feedback bias and AXI ``CONFIG`` writes to one tile or all, in that priority
run control                    START and STOP, run end, quiet time, drain scheduling
histogram accumulator          sums one bin over eight tiles, updates the SRAM word, holds the tile totals
skew-feedback controller       after each periodic drain picks the least-seen allowed bin and broadcasts its bias
AXI4-Lite slave and registers  32-bit data, one transaction at a time, ``aclk`` domain
MBIST controller               March C- on all four SRAMs in parallel at ``clk`` speed
TAP user data register         MBIST start and result, ``tck`` domain
=============================  ====================================================================================================================

7.2 Spine stages
----------------

Each request stage, in the attach stage and in the fabric port stage, is a
two-entry skid buffer whose ready output comes from a flip-flop. A single
register with ready from its own state passes a request only every second
cycle, which stretches an iteration from 25 to 36 cycles. A single register
with ready passed through chains the ``fab_`` ready input, which arrives at
470 ps, combinationally to the tile pin, where it would arrive near 700 ps
against the 330 ps budget. A tile takes a response in any cycle out of
reset, so the response stages are single registers, and the channel's ready
is a flip-flop that is 1 outside reset. Both choices keep the round trip at 2
cycles each way. Both entries of a skid buffer are clock gated.

The stages carry only the fields that the tile drives or reads, packed by
functions of ``jlte_top_pkg``. Their widths are given below.

=========  ==================================================  ====================
word       fields carried                                      bits of the format
=========  ==================================================  ====================
request    tag, kind, address, value byte, pass number         90 of 128
response   tag, value byte, pass number                        40 of 72
=========  ==================================================  ====================

The tile ties request bits [15:10] and [103:72] to 0, and the fabric port
stage drives them at 0 on ``fab_req_data`` through tie cells. The tile
reads none of the response data bits [39:8], so the fabric port stage
leaves them unread at ``fab_rsp_data``, and the attach stage ties the
tile's pins for them to 0. The tile's output pins of the zero request bits
load nothing. The Jonkoping-LTE interface specification, section 6.1,
lists the bits per channel.

7.3 Run control
---------------

Run control issues a START recorded in the AXI registers when the core and
the AXI domain are out of reset, the quiet time has passed, no run is active,
all tiles are idle, the histogram is idle, and no CLEAR or MBIST is pending
or active. Issuing a START advances the generation and sends the RUN start
word to all tiles.

The quiet time is 1,024 cycles, the longest time that the fabric may take to
answer, counted from the cycle in which the core leaves reset. A response
that was in the fabric when a core reset came therefore reaches its tile
while no run is active, and the tile drops it because its tag is not
outstanding. The quiet time carries this protection alone. The run
generation in the tag is a second guard: the fabric port model passes with
the generation compare removed while the quiet time holds, and fails
without the quiet time even with the generation (section 12.1).

The tiles' busy status reaches run control 6 cycles after a START is issued:
2 cycles for the RUN word to reach the tiles, 3 in the tile until
``sts_busy`` rises, and 1 in the attach stage. Run control therefore ignores
the tiles' idle status for 8 cycles after issuing a START. Without this
hold-off it would take an idle status sampled before the START reached the
tiles, end the run at once and issue the next START to busy tiles, which
the tile does not support.

A run ends when all tiles are idle after the hold-off. Run control then
requests the final drain and sets done when its last histogram write has
been made. While the run is active and ``DRAIN_INTERVAL`` is not 0, a timer
loaded with ``DRAIN_INTERVAL`` at START, and again when a periodic drain has
ended with its feedback pass, requests periodic drains. The timer runs only
while no drain is requested or in progress. A periodic drain therefore never
falls due during a feedback pass, which would read a mix of two drains. Each
drain carries the first-drain flag captured when it is granted, so a final
drain that follows a periodic one closely adds to it.

Indices 32 to 34 of every drain are added to the tile totals behind
``TILE_ITER``, ``TILE_DROP`` and ``TILE_SLIP``, and the first drain of a run
writes them. Because a drain reads and clears index 32, a final drain alone
would give only the iterations since the previous drain, so ``TILE_ITER``
accumulates over the drains of a run like the other two.

7.4 Histogram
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

The accumulator serves one operation at a time, in the order of priority
below. An operation that waits for another never sees part of it, so a
``HIST`` read returns a count from before or after a drain, never a partial
sum. The durations run from the grant to the last SRAM access.

========  ====================================  ============================================================  ======
priority  operation                             SRAM accesses                                                 cycles
========  ====================================  ============================================================  ======
1         CLEAR of a test row                   16 writes, four banks at once                                 4
2         drain of 35 indices                   16 reads and 16 writes, no reads in the first drain of a run  44
2         feedback pass after a periodic drain  16 reads, bank by bank                                        19
3         MBIST, only with no run active        March C- on all banks                                         2,564
4         ``HIST`` read                         1 read                                                        4
========  ====================================  ============================================================  ======

The counts of the eight tiles are registered at the accumulator, reduced in
carry-save form and added, and the sum saturates at 2^32 - 1. A word holds
two adjacent bins, and the macro has one port and no write mask. The
accumulator therefore holds the even bin's sum for one cycle and updates
each word once, reading it and writing it 3 cycles later with both halves.
Updating the bins one by one would let the odd bin read the word before the
even bin's write and then overwrite it, losing 16 of 32 bins at every drain.
Two pairs of one bank must start at least 4 cycles apart, or a read and a
write meet in one cycle. Pairs start every 2 cycles in consecutive banks, so
one bank takes a new pair every 8 cycles. A change of the drain order or of
the bank mapping must keep this spacing.

The feedback pass starts only after the drain's last histogram write. The
last index takes about 5 cycles from the drain sequencer to its SRAM write,
so a pass started with the last drain request would read a word before the
drain writes it.

The first drain of a run writes its sums instead of adding them, and CLEAR
writes 0 to a test's row, so the histogram never adds onto power-up contents
or an earlier test. MBIST leaves all words 0. The kit's simulation model of
the macro ORs each write into the old word, so simulation uses the project's
own model of the macro, a single-port memory that returns the old word after
each access and can hold one stuck bit on request.

7.5 MBIST
---------

The MBIST controller runs March C- on the four SRAMs in parallel, with the
elements w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0 on words of
all zeros and all ones. That is 10 accesses per word and 2,560 cycles for 256
words. With the registered SRAM request and three cycles in which the last
reads return, done is set 2,564 cycles after MBIST is granted. Each SRAM has
its own fail flag. The fail flags are final one cycle before done, and only
the synchronized done lets the user data register capture them. MBIST starts
only when no run, drain or CLEAR is active or pending, and functional access
to the SRAMs waits while it runs.

8. Floorplan
============

8.1 Tile
--------

The tile is a 2.2:1 rectangle at 58% utilization. The flow sizes its core
from the cell area of the netlist after the scan swap, with 3% added for the
port buffers, taps and repair that placement brings, at 58% utilization. The
die adds a margin of 1.08 um all round, and its height is rounded up to whole
rows of 0.27 um. At 32 entries this gives the outline below (run
``tile-place-scan-trees``).

==============================  ==============================
quantity                        value
==============================  ==============================
cells placed                    21,093
core                            127.332 by 56.700 um, 210 rows
die                             129.492 by 58.860 um
aspect                          2.2000
utilization of the placed core  58.44%
==============================  ==============================

The clock tree, hold repair and routing add buffers, so the routed tile
holds 22,807 cells at 62.1% (runs ``tile-hold-margin`` and
``tile-signoff-third``).

All 335 signal pins sit on the north edge, in the order of the attach stage
from west to east: clock, reset and strap (5), configuration (49), fabric
request (130), fabric response (74), drain (40), status (19) and scan (18).
The pins alternate between M3 and M5, and an M5 pin that would stand on a
strap takes the nearest M3 track. At 129.5 um this is one pin every 0.39 um.
The interface specification, section 5, lists the pins in this order.

The units are arranged from the edge inward. A band of 3.24 um along the
north edge holds the port registers. The sequencers and the arbiter stand
behind the request pins, the capture unit and the CAM behind the response
pins, and the bin counters behind the drain pins. The CAM stays out of the
edge band, so that straps added over it never take the tracks that the edge
needs.

8.2 Top
-------

The top places the tiles in two rows of four. The bottom row stands at R0
and the top row at MX, so every tile faces the horizontal spine between the
rows with the same pin order from left to right. Each attach stage is fenced
in front of its tile, except its drain and status registers, which the
histogram and run control read for all eight tiles at the centre of the
spine. Tiles 0, 1, 4 and 5 reach the fabric ports at the west end of the
spine, and tiles 2, 3, 6 and 7 at the east end.

The die follows from the tile outline, as below. The tile pitch across a row
is the largest multiple of 0.144 um, the common pitch of the M3 and M5
tracks, that keeps the channel at 10 um or less, so every tile's pins fall
on the top's tracks.

========================================  =====================
quantity                                  value
========================================  =====================
tile                                      129.492 by 58.860 um
tile pitch across a row                   139.392 um
channel between tiles                     9.900 um
spine height, 230 rows                    62.100 um
margins, x and y                          1.296 um and 1.350 um
die width, four tiles and three channels  550.260 um
die height, two tiles and the spine       182.520 um
========================================  =====================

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
centre channels, from the north and south edges on M5 and M7. A 9.9 um
channel holds about 180 pins per edge at two tracks a pin, so the AXI ports
(128) can use the north edge and the other 30 the south edge.

The four SRAMs stand upright in the middle of the spine, 42 um tall, two on
each side of the accumulator with a gap of 30 um between the inner pair and
6 um between the SRAMs of a pair. Their pins are on the west edge at R0, so
the two west of the accumulator are placed MY and the two east at R0, and all
pin edges face the accumulator.

9. Power grid and IR drop
=========================

9.1 Grid
--------

The power grid uses the layers below.

=====  ==============  =====================================================================================================================
level  layers          use
=====  ==============  =====================================================================================================================
tile   M1, M2          standard-cell rails
tile   M5, M6          straps, the M6 straps being the tile's supply pins
top    M1, M2, M5, M6  rails and straps of the spine
top    M5, M6, M7      straps over the SRAMs at half the pitch of the spine's, in a grid of the SRAMs' own
top    M7              straps over the tiles and the spine
top    M8, M9          mesh fed from a 50 um bump array alternating VDD and VSS, the M9 straps under the bumps being the block's supply pins
=====  ==============  =====================================================================================================================

Inside the top, a tile's M6 straps are fed only where the M7 straps cross
them, so the tile's own analysis takes those crossings as its sources. The
four SRAMs put 20 mW into about 2,800 um² (estimate), several times the
power density of the tiles. The bump array is therefore aligned so that its
rows stand 25 um above and below the middle of the spine and its columns
25 um either side of the cluster's centre, which gives every SRAM a bump of
each net within 33 um. The macros block M1 to M4 and take their supply from
M4 bars, and over them the grid has M5 and M6 straps of its own at half the
spine's pitch, with an M5 pair at each macro's centre, and M7 straps at a
quarter of the spine's M7 pitch (2.70 um). The M8 and M9 straps
run at their largest width of 2 um, a pair every 6.25 um, so that every bump
stands over a pair. A row's M1 and M2 rails are fed where M5 straps of
their net cross them, so the stretch of a row beyond its first or last
such crossing hangs on one end of a rail 18 nm wide. The release top's
floorplan keeps cells off every such stretch, 3.9 um at the inner side of
``u_sram1`` and at most 2.2 um elsewhere.

9.2 IR budget
-------------

The static IR drop limit is 3% per rail at 1.25 times the power-virus load,
at the SS corner (0.63 V) like the other targets. Drop is linear in load, so
the limit equals 2.4% at the virus load, which is what sign-off simulates.
The virus load is the power averaged over the virus window that the
testbench's virus run prints, from its first fabric request to the end of
its final drain (section 12.2). The power-up reset, configuration, polls
and read-back around the window, with the tiles idle, are not part of it.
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

Sign-off measured the drops below over the virus window of release 1.0's
layouts (runs ``signoff-window`` for the tile and ``signoff-sram-m7`` for
the top). The top's run counts each tile at the 3.06 mW of the tile's own
run and the whole block at 64.8 mW (estimate). The sum adds the worst drop
of each level, wherever they lie.

====  =====  =============  =============  =======================
rail  tile   top, estimate  sum, estimate  limit at the virus load
====  =====  =============  =============  =======================
VDD   0.20%  0.89%          1.09%          2.4%
VSS   0.17%  0.71%          0.88%          2.4%
====  =====  =============  =============  =======================

The worst drop of the top lies at the SRAM cluster. With the first, narrower
M8 and M9 mesh it was 3.94% on VDD, against 1.36% after the mesh was
widened (run ``top-signoff-first``). Note that the sign-off limits add the
5 mW to the SRAM view's own power of about 3 mW, so sign-off counts about
8 mW per SRAM, more than the specification's 5 mW. The top's drop figures
are therefore on the high side.

9.3 Hot spots
-------------

A hot spot is a place where the drop of one level stands out from the rest
of that level and takes a large part of its share. Each level's die is cut
into squares of 10 um from its origin, and the drop of a square on a rail is
the largest drop of any cell in it. A square is hot on a rail when its drop
is at least twice the median drop of the level's squares on that rail, and at
least half the level's share. Hot squares that touch at a side or a corner
form one hot spot. Every hot spot must be cleared.

The least drop of a hot square is given below, at the virus load.

=====  =====  =================  ==================================
level  share  half of the share  twice the median
=====  =====  =================  ==================================
tile   0.5%   1.58 mV            from the run, about 1.1 to 1.5 mV
top    1.9%   5.99 mV            from the run, about 1.9 to 2.3 mV
=====  =====  =================  ==================================

The square of 10 um is close to the 10.8 um pitch of the M7 straps that feed
a tile, and spans two to three pitches of the 4.32 um M5 and M6 straps, so it
holds about one cell of the feeding mesh. On a rail between two straps, an
even load gives its largest drop at mid-span, 1.5 times the mean drop of the
span, and the straps add a slope toward the feeds. An evenly loaded level
therefore stays within about twice its median square, and a square above
that draws more current than its neighbours or lacks grid. The half of the
share keeps out squares that would still meet the share at twice their
current, because the analysis is static, leaves glitch power out, and takes
the SRAM power as an estimate.

``make ir-hotspots BLOCK=jlte_tile`` and ``BLOCK=jlte_top`` list the hot
spots of a whole sign-off run with the cells that draw the current there
(``scripts/ir_hotspots.py``), and fail while one remains. The top's run also
adds each tile's worst drop to the top's drop at that tile, per rail.

9.4 Hot spots found
-------------------

The fourth whole sign-off runs of both levels hold the hot spots below (runs
``tile-signoff-fourth`` and ``top-signoff-fourth``, record
``ir-hotspots-first``). The top's figures are estimates.

=====  ====  ====================  =======  ========  ====================================================
level  rail  square, x and y (um)  drop mV  of share  cells there
=====  ====  ====================  =======  ========  ====================================================
tile   VSS   10-20, 10-20          1.74     55%       two stacked clock buffers (63% of the power), flops
top    VDD   290-300, 90-100       8.88     74%       ``u_sram2``
top    VDD   320-330, 90-100       8.21     69%       ``u_sram3``
top    VDD   220-230, 90-100       6.92     58%       ``u_sram0``
top    VDD   310-330, 110-120      6.12     51%       clock buffers and logic above ``u_sram3``
top    VDD   250-260, 90-100       6.09     51%       ``u_sram1``
top    VSS   250-260, 90-100       7.82     65%       ``u_sram1``
top    VSS   220-230, 90-100       7.59     63%       ``u_sram0``
top    VSS   320-330, 90-100       6.00     50%       ``u_sram3``
=====  ====  ====================  =======  ========  ====================================================

The tile's hot spot was cleared by centring every clock buffer on an M5
strap pair (run ``tile-ir-clock-straps``), which takes no track from the
pin edge. The CAM's worst square, at 1.41 mV on VSS before and 0.69 mV
after, was never hot. At the top the SRAM cluster stayed hot at first.
Moving the bump rows by half a pitch, so that every SRAM has a bump of each
net within 33 um, lowered the worst drop to 7.84 mV on VDD and 6.85 mV on
VSS and cleared the clock buffers above ``u_sram3``, but left all four SRAMs
hot (run ``top-ir-bump-rows``). With each SRAM at the specification's 5 mW in
all, instead of the 8 mW that the locked limits give, the same layout had
no hot spot (5.06 mV on VDD, 4.40 mV on VSS, estimate).

A grid of the SRAMs' own at half the pitch (section 9.1) lowered the worst
drop to 6.83 mV on VDD and 6.12 mV on VSS (run ``top-ir-sram-grid``), and
together with the moved bump rows it clears all four SRAMs, whose worst
pins are at 5.97 mV on VDD and 4.84 mV on VSS (run ``top-ir-cluster``,
estimate). One square east of ``u_sram3`` (x 330 to 340 um, y 70 to 80 um)
then stays hot on VDD at 5.99 mV, because the spine's M6 straps there end
at the macro and take their current from one M7 strap 6 um to the east.
The floorplan therefore keeps cells off the stretch between each outer
SRAM's edge and the first M7 pair beyond it, which clears that square (run
``top-ir-outer-sides``).

At the load of the virus window, where the tiles draw 15% more than over
the whole run, ``u_sram1`` was hot at 6.05 mV on VDD (run
``signoff-window``). The SRAM grid's M7 straps at a quarter of the spine's
M7 pitch lowered it to 5.64 mV, and the floorplan now keeps cells off the
rows' stretches beyond their last M5 feed, where a clock buffer of the
re-laid top had read 6.45 mV. Neither level has a hot spot now: the top's
worst drops are 5.60 mV on VDD at ``u_sram1`` and 4.46 mV on VSS at
``u_sram3``, 0.39 mV and 1.53 mV under the floor (run ``signoff-sram-m7``,
estimate).

The maps below show the largest drop in each square of 1 um (tile) or 2 um
(top), on a scale from no drop to the level's share. They are drawn by
``scripts/ir_map.py`` (``make ir-maps``), the tile's from run
``signoff-window`` and the top's from run ``signoff-sram-m7``.

.. image:: images/ir_tile_vdd.png
.. image:: images/ir_tile_vss.png
.. image:: images/ir_top_vdd.png
.. image:: images/ir_top_vss.png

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

The first synthesis of the tile at 24 and 32 entries, with the hierarchy
kept, is compared below with the estimate made at 24 entries (run
``tile-entries-trial``). The counts are before the scan swap, port buffers
and repair.

=====================================================  ====================  ==========  ==========
unit                                                   estimate, 24 entries  24 entries  32 entries
=====================================================  ====================  ==========  ==========
CAM storage and compare                                7,200                 6,926       9,195
bin counters and drain                                 2,400                 4,068       4,119
sequencers and LFSRs                                   3,600                 3,522       3,519
fabric port, configuration, control, capture, arbiter  1,500                 2,891       2,888
clock gates                                                                  216         256
total                                                  14,700                17,623      19,977
flip-flops                                             6,820                 6,655       7,735
=====================================================  ====================  ==========  ==========

The bin counters came to 1,700 cells more than estimated, with their
saturation and read-and-clear logic, and the control units to 1,400 more.
Each entry adds about 290 cells and 135 flip-flops, nearly all in the CAM,
against the 400 placed cells estimated. The flat synthesis of the flow gives
19,348 cells at 32 entries, and placement brings them to 21,093 cells (run
``tile-place-scan-trees``), which the clock tree, hold repair and routing
raise to 22,807 (run ``tile-hold-margin``). Even at the top of its range the
routed tile therefore stays 5% under the requirement's estimate of 24,000
cells. ``ALLOWED_ENTRIES`` is set to 32, the count nearest the estimate, and
the tile's estimate is corrected to the 22,807 cells of the routed tile.

11.2 Top
--------

The first synthesis of the top's own logic, with the tiles as black boxes and
the hierarchy kept, is listed below (run ``top-synth-first``).

====================================================  =========  ======
unit                                                  instances  cells
====================================================  =========  ======
attach stage                                          8          7,944
fabric port stage                                     8          6,456
histogram accumulator                                 1          6,127
AXI registers                                         1          1,846
MBIST, feedback, AXI slave, run control and the rest             2,142
total                                                            24,515
====================================================  =========  ======

The flat synthesis gives 23,986 cells, 8,601 of them flip-flops, and
placement with port buffers and taps brings them to 38,726 cells (run
``top-place-final``). The clock trees, hold repair and routing raise them to
41,203 cells and 6,015.9 um² of cell area (run ``top-signoff-third``). That
is well above the requirement's estimate of 14,000 cells, for two reasons.
The spine stages with their skid buffers hold about 6,000 flip-flops, and
the kit's small flip-flop has only an inverted output, so each flip-flop
brings an inverter.

Narrowing the spine stages to the used fields (section 7.2) takes the flat
synthesis from 24,022 cells and 8,618 flip-flops to 20,313 cells and 6,890
flip-flops (run ``top-spine-fields``). The routed top of the clean build
then holds 34,173 cells and 4,982.8 um² of cell area (run
``clean-signoff``), which is the top's corrected estimate.

11.3 Block and SLVT share
-------------------------

Eight routed tiles of 22,891 cells and the top's own 34,173 cells come to
217,301 cells in the clean build (run ``clean-signoff``), against the
requirement's 206,000. The unique cells are 57,064 against 38,000, because
the top is larger and the tile smaller than estimated.

SLVT cells may make up at most 25% of the cells of each partition. The first
placements use none, in the tile (run ``tile-place-first``) and in the top
(run ``top-place-final``). The project's own check counts them on the routed
netlist of the tile and of the top, together with the cells placed,
utilization, channel width, clock skew and insertion delay.

12. Verification
================

12.1 Models
-----------

A Python reference model gives the expected bins, histogram and tile totals
for the testbench's cases and writes the classifier case files. Two Murphi
models, checked with rumur, cover the protocols whose ordering the design
depends on. They check data, ownership of tags,
order and deadlock, and that an iteration and every access can still
complete. ``make model`` runs them outside CI, in about 65 s with 4 threads,
including one run of each with a fix switched off.

+------------------+----------------------------------------+--------------------------------+-----------+-------+
| model            | covers                                 | size                           | states    | time  |
+==================+========================================+================================+===========+=======+
| fabric port      | messages between one tile, the fabric  | 2 threads with 5 operations    | 15,681    | < 1 s |
|                  | and the top's run control. The fabric  | (store, fence and load, and    |           |       |
|                  | answers in any order and may hold the  | load and store), 4 fabric      |           |       |
|                  | request register full. Run commands    | messages, 2-bit generation, 2  |           |       |
|                  | pass a two-entry queue. A core reset   | core resets and 1 AXI reset    |           |       |
|                  | clears the tile while the fabric keeps |                                |           |       |
|                  | its messages.                          |                                |           |       |
+------------------+----------------------------------------+--------------------------------+-----------+-------+
| classify and     | cycle by cycle, the 5-cycle            | 1 tile, 4 bins in 2 words of 1 | 389,932   | 40 s  |
| drain            | classification with the iteration      | bank, 3 CAM entries, 2-bit     |           |       |
|                  | hold, a drain that meets an increment, | tuple, counts saturating at 2, |           |       |
|                  | the drain sequencer, tile sum,         | 3 iterations per run           |           |       |
|                  | even-bin hold and one single-port bank |                                |           |       |
|                  | that returns the old word              |                                |           |       |
+------------------+----------------------------------------+--------------------------------+-----------+-------+

The models leave out skew, round-robin arbitration and slip counting (any
issue order is allowed instead), more than one tile (the sum of eight tiles
and its saturation are checked in the reference model), the full count of
bins, words and banks, indices 32 to 34, CLEAR, MBIST and the attach-stage
registers on the drain path, which only add delay. The drain model has no
core reset and at most three iterations per run, because without that bound
its liveness check ran past five minutes.

Each fix that the models forced is switched off once by ``make model``, which
requires the counterexample below. The testbench run in the last column
repeats the case on the RTL.

+----------------------+--------------------------------------+--------------------------------+----------------------+
| fix switched off     | counterexample                       | decision                       | testbench run        |
+======================+======================================+================================+======================+
| quiet time           | A load is outstanding at a core      | no START for 1,024 cycles      | ``+test=reset_core`` |
|                      | reset, the AXI reset clears the      | after a core reset, the        |                      |
|                      | generation, and the next run issues  | generation being a second      |                      |
|                      | the same tag while the old response  | guard (section 7.3)            |                      |
|                      | is in the fabric. With the core      |                                |                      |
|                      | reset alone the generation repeats   |                                |                      |
|                      | at the fourth start.                 |                                |                      |
+----------------------+--------------------------------------+--------------------------------+----------------------+
| START hold-off       | Run control takes an idle status     | tile idle ignored for 8 cycles | ``+test=classify``   |
|                      | sampled before the RUN start reached | after a START is issued        |                      |
|                      | the tile, ends the run at once, and  | (section 7.3)                  |                      |
|                      | a second START reaches a busy tile.  |                                |                      |
+----------------------+--------------------------------------+--------------------------------+----------------------+
| even-bin hold        | In the first drain of a run the odd  | one read and one write per     | ``+test=histogram``  |
|                      | bin's write replaces the even bin    | pair of bins (section 7.4)     |                      |
|                      | written the cycle before, so the     |                                |                      |
|                      | even count is lost.                  |                                |                      |
+----------------------+--------------------------------------+--------------------------------+----------------------+
| feedback after the   | A feedback pass started with the     | feedback starts after the      | ``+test=histogram``  |
| last write           | last drain request reads word 1      | drain's last histogram write   |                      |
|                      | before the drain writes it.          | (section 7.4)                  |                      |
+----------------------+--------------------------------------+--------------------------------+----------------------+

The models also fixed the rules below.

* Two pairs of bins in one bank must start far enough apart that no read
  meets a write. With no gap the model's bank sees two accesses in one
  cycle.
* A drain that reads and clears a bin keeps an increment of the same cycle
  for the next drain. A variant that drops it fails the count check in the
  first drain that meets an increment.
* The next drain waits until the feedback pass of the previous one has read
  every word. The drain model first found a pass reading words of two
  drains.
* A RUN stop word that reaches an idle tile is ignored. A RUN start word that
  reaches a busy tile is a fault of the top, which the hold-off prevents.
* An iteration whose classification is in flight when STOP arrives is still
  counted, and the tile then goes idle.
* A core reset clears the tile's request register and the request stages of
  its channel. A request already taken by the fabric stays there and is
  answered.

The reference model accumulates ``TILE_ITER`` over the drains of a run, as
section 7.3 states.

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
|                                | read of all 32 bins against the expected counts, STATUS polled |
|                                | at once after START, a second START held pending, and          |
|                                | ``TILE_ITER`` equal to ``ITER_LIMIT``. A sweep gives all       |
|                                | entries one value with every bit compared and flips one tuple  |
|                                | bit at a time, in both polarities. Each entry is matched with  |
|                                | all its uncompared bits flipped, once after the random-order   |
|                                | writes and once after another entry is rewritten               |
+--------------------------------+----------------------------------------------------------------+
| ``+test=throughput``           | zero skew, 8 loads and 4 stores per tile, fabric latency 4,    |
|                                | prints ``FIGURE iteration_cycles N``, the longest interval     |
|                                | between iteration starts on any tile                           |
+--------------------------------+----------------------------------------------------------------+
| ``+test=virus``                | the power workload, held over the virus window from the first  |
|                                | fabric request handshake (``virus_start_ns``) to the issue of  |
|                                | the first ``STATUS`` read that shows done (``virus_end_ns``),  |
|                                | both printed before any read-back. Each thread runs 2 stores   |
|                                | and 14 loads with skew masks of 1 to 3 on every operation and  |
|                                | alternates its loads between its two slots, so that every load |
|                                | response changes its tuple byte. All 32 CAM entries are valid  |
|                                | and distinct, ``DRAIN_INTERVAL`` is 1 with feedback on, and    |
|                                | the fabric answers at latency 1 with ready held at 1. The run  |
|                                | prints the window's duty of requests and responses per         |
|                                | channel, of issue within an iteration, of tile 0's tuple       |
|                                | changes and of drains, and the mean interval between iteration |
|                                | starts, and requires 16 iterations of tile 0 in the window     |
+--------------------------------+----------------------------------------------------------------+
| ``+test=ordering``             | out-of-order responses, fences, a 30-cycle skew before a       |
|                                | trailing store and a store response delayed 40 cycles, an      |
|                                | assertion that no tag is issued while outstanding, random      |
|                                | stretches of ``fab_req_ready`` low without loss or duplication |
+--------------------------------+----------------------------------------------------------------+
| ``+test=histogram``            | first drain writes, CLEAR of a row, one test number run twice, |
|                                | back-to-back drains, feedback choice and bias broadcast with   |
|                                | the least count in the last pair written, AXI reads during     |
|                                | drains                                                         |
+--------------------------------+----------------------------------------------------------------+
| ``+test=stale``                | store-buffering test with fabric memory holding values of an   |
|                                | earlier pass, read as the initial value 0                      |
+--------------------------------+----------------------------------------------------------------+
| ``+test=reset_core``           | ``rst_n`` alone at each cycle of an iteration with late        |
|                                | responses in the fabric, no response taken in reset, START     |
|                                | held for the quiet time, first tuples checked, an access in    |
|                                | the first cycle after reset. ``fab_req_valid`` and             |
|                                | ``fab_rsp_ready`` of all eight channels are checked in every   |
|                                | cycle across each core reset (interface specification, section |
|                                | 3), and three core resets cut full-rate traffic (16            |
|                                | operations, fabric latency 2)                                  |
+--------------------------------+----------------------------------------------------------------+
| ``+test=reset_axi``            | ``arst_n`` alone in mid-traffic with the core running,         |
|                                | ``aclk`` running, an AXI access in the first cycle after       |
|                                | reset. An AXI reset is swept from START + 512 to START + 515   |
|                                | across a periodic drain of a message-passing run               |
|                                | (``ITER_LIMIT`` 57, ``DRAIN_INTERVAL`` 8, fabric latency 6).   |
|                                | After each, tile 0's ``TILE_DROP`` must read 0 and             |
|                                | ``TILE_ITER`` and ``TILE_SLIP`` at most the run's figures, and |
|                                | a later run must read exact totals on every tile               |
+--------------------------------+----------------------------------------------------------------+
| ``+test=reset_all``            | all three resets at their minimum length together and alone,   |
|                                | at every cycle of an AXI-to-core transfer, from a random start |
|                                | state                                                          |
+--------------------------------+----------------------------------------------------------------+
| ``+test=mbist``                | MBIST through the TAP user data register passes on all four    |
|                                | SRAMs and leaves the histogram 0, ``trst_n`` low with ``tck``  |
|                                | stopped keeps MBIST off, and after a done a ``trst_n`` pulse   |
|                                | with ``tck`` stopped gives a first capture of 0                |
+--------------------------------+----------------------------------------------------------------+
| ``+test=mbist_fail``           | with a stuck bit in SRAM 2 (``+sram_stuck_bank=2               |
|                                | +sram_stuck_bit=5``), MBIST reports SRAM 2 failed and the      |
|                                | others passed. A capture at the shortest Update-DR to          |
|                                | Capture-DR path after a retest request (U + 2) and one at once |
|                                | after a core reset show done only together with SRAM 2's fail  |
|                                | bit                                                            |
+--------------------------------+----------------------------------------------------------------+
| ``+test=program``              | random program images that give every thread loads, stores,    |
|                                | fences and kind 3 at each operation index with random slots,   |
|                                | values, skew masks, seeds and biases, exact tuples and issue   |
|                                | cycles, and every program word cleared by a core reset         |
+--------------------------------+----------------------------------------------------------------+

Every run that waits for the end of a run checks the first ``STATUS`` read
that shows done. Done follows the final drain's last histogram write, so
that read must show no run, no drain and no busy tile.

12.3 Netlist and other simulations
----------------------------------

Sign-off runs the testbench on the RTL, with coverage and mutants, and runs
every testbench run on the synthesized and on the final netlist from three
random start states and from all ones. A four-state reset simulation checks
that no control output is unknown after reset. It also checks that the AXI
handshake outputs are 0 from the eighth cycle of the reset until the ready
outputs may rise, and that a write presented in the first cycle after the
release completes. It runs from an unknown start, from a directed start with
the divider held and handshake outputs high, and from random start states. A
scan shift simulation shifts a pattern through each chain at the shift clock
and compares it at ``scan_out``, inverted when the chain holds an odd number
of flip-flops (section 5).

Every testbench run passes in Verilator and in the four-state simulator, and
so does the four-state reset simulation. The runs extended with the RTL changes of
section 12.6 (``+test=reset_axi``, ``+test=reset_core``,
``+test=mbist_fail`` and ``+test=virus``) and the extended four-state
reset simulation have passed on the RTL (runs ``rtl-reset-mends`` and
``virus-window``), and their netlist runs have not yet been made. ``make scan-sim`` passes on all 8
chains of the routed tile and of the routed top, where the tiles carry the
tile's routed netlist. Flat timing of the top, with the tile's netlist and
parasitics under each of the eight instances, gives +23.5 ps of setup at SS
and +4.8 ps of hold at FF (runs ``top-abstract-keepout`` and
``top-signoff-third``).

12.4 Surviving mutants
----------------------

Each mutant that survived a sign-off run was answered by a sharper check of
specified behaviour, or shown to change no output. With the testbench of
section 12.2 the mutants check catches 30 of 30 mutants and 20 of 20 control
mutants in the tile, and 29 of 30 and 18 of 20 in the top (run
``mutants-sharper``). The table below lists each survivor with the run, or
the reason, that now answers it. Mutant numbers are those of the sign-off
command's draw at each level.

+-------------------------------------------+-------------------------------------------------------------+
| mutant                                    | answer                                                      |
+===========================================+=============================================================+
| tile 17, ``jlte_cfg_port.sv:118``, bit 3  | ``+test=program``, whose images use lengths of 8 to 16 and  |
| of ``LENGTH`` stuck at 0                  | check every tuple                                           |
+-------------------------------------------+-------------------------------------------------------------+
| tile 18, ``jlte_sequencer.sv:68``, load   | ``+test=program``, which places a load at every operation   |
| compare of thread 2 word 8                | index of every thread                                       |
+-------------------------------------------+-------------------------------------------------------------+
| tile 24, ``jlte_sequencer.sv:63``, kind   | ``+test=program``, which places a fence and kind 3 at every |
| bit 1 of thread 0 word 4 stuck at 0       | operation index and checks each issue cycle                 |
+-------------------------------------------+-------------------------------------------------------------+
| tile 108, ``jlte_cam.sv:50``, entry       | ``+test=classify``: after the random-order writes one entry |
| compare of entry 19 field 2 stuck at 1    | that wrote no field last is rewritten, and every entry is   |
|                                           | matched again                                               |
+-------------------------------------------+-------------------------------------------------------------+
| top 1, ``jlte_cam.sv:80``, tile 0 entry 5 | ``+test=classify``, the sweep of one-bit flips against      |
| mask bit 57 stuck at 0                    | entries that compare every bit                              |
+-------------------------------------------+-------------------------------------------------------------+
| top 99, ``jlte_sequencer.sv:54``, reset   | ``+test=program``, whose last run after a core reset        |
| term of tile 6 thread 1 word 5's gate     | expects every program word to be 0                          |
+-------------------------------------------+-------------------------------------------------------------+
| top 107, ``jlte_histogram.sv:170``,       | Every run: the first ``STATUS`` read that shows done must   |
| ``drain_done`` stuck at 1                 | show no drain                                               |
+-------------------------------------------+-------------------------------------------------------------+
| top 95, ``jlte_run_control.sv:207``, bit  | Changes no output. The timer holds its value only outside   |
| 4 of the drain timer's hold value stuck   | an active run, where it is not read and START reloads it,   |
| at 0                                      | or at 0, or while a periodic drain is requested or in       |
|                                           | flight. A drain is requested when the timer is at most 1,   |
|                                           | and the decrement of that cycle leaves it at 0 until the    |
|                                           | drain's end reloads it, so every value held in a run is 0.  |
+-------------------------------------------+-------------------------------------------------------------+
| top 101, ``jlte_feedback.sv:97``,         | Changes no output. A feedback pass reads its 16 words in 16 |
| ``best_bin`` loaded in every cycle        | consecutive cycles, pair 0 first, and at pair 0 the search  |
|                                           | ignores ``best_bin``. A value loaded in a cycle without a   |
|                                           | word is therefore never read.                               |
+-------------------------------------------+-------------------------------------------------------------+
| top 12, ``jlte_clkgate.sv:12``, clock of  | Not caught. The field loads at the falling edge of its      |
| tile 2 entry 17 field 3's gate inverted   | write cycle instead of the rising edge after it, so only a  |
|                                           | compare in that same cycle sees the new word. The tile's    |
|                                           | port timing of section 8 of the interface specification     |
|                                           | would show it, but the testbench sees the tile only through |
|                                           | the top, where the latency of a ``CONFIG`` write is not     |
|                                           | specified and a change during a run may meet a              |
|                                           | classification half old and half new.                       |
+-------------------------------------------+-------------------------------------------------------------+

The last case was a weakness of release 1.0's testbench. Section 8 of the
interface specification gives the latency at the tile's port (a word at
the ``cfg_`` port in cycle c is in its register at the end of cycle c + 1),
and the forbidden stop's cases of release 1.1's classify run use it
(section 12.7): they measure the ``CONFIG`` path to the tiles and then
write each field of entry 17 so that it meets a compare in the cycle after
the word reaches the tiles, where the old word must still count, and in
the cycle after that. They fail with the mutant (top mutant 13 of release
1.1's draw) and pass without it (runs ``mutants-stop`` and
``bench-twelve-runs``). Release 1.0's own testbench keeps the weakness.

12.5 Sign-off
-------------

Each level has its own sign-off configuration with the limits of this
specification. The checks cover the testbench, equivalence, clock-domain
crossings, timing in every mode at SS and FF with extracted parasitics,
port budgets, electrical rules, layout, the power grid and static IR drop,
DRC and LVS. ``make signoff`` rebuilds both levels from a clean checkout and
runs them. A check that has not run, or that fails, stays on the pending
list of the sign-off configuration with its figure.

The latest results are listed below, from the clean build of both levels
(run ``clean-signoff``).

============================  =================================  ====================================
check                         tile                               top
============================  =================================  ====================================
testbench items               15 of 15                           16 of 16
gate-level simulation items   24 of 24                           24 of 24
line coverage                 100% (332 of 332)                  99.6% (1,115 of 1,119)
branch coverage               100% (128 of 128)                  99.1% (455 of 459)
mutants caught                30 of 30 (100%)                    29 of 30 (96.7%)
control-logic mutants caught  20 of 20 (100%)                    18 of 20 (90%)
setup slack at SS             +51.0 ps                           +25.9 ps
hold slack at FF              +8.7 ps                            +3.8 ps
verdict of the whole run      PASS                               PASS
============================  =================================  ====================================

The top's levels check counts the tile only when the tile's own whole run
passes on the same GDS and RTL, which it did in the clean build.

12.6 RTL freeze
---------------

The RTL is frozen at commit af16646 ("Pipeline the histogram sum, time the
drain beat locally and snake the scan chain"), the last commit that changed
the RTL. Line and branch coverage are at least 90% at both levels in the
sign-off runs of section 12.5. A later change to the RTL needs a reason from a run record, a review
or a failing test, and the reason is recorded with the change.

The changes made after the freeze are listed below. None of them changes
the tile.

+-----------------------------------+----------------------------------------+--------------------------------------+
| change                            | reason                                 | run                                  |
+===================================+========================================+======================================+
| The spine stages carry 90 request | 1,728 of the top's 8,618 synthesized   | ``top-spine-fields``, and every      |
| bits and 40 response bits instead | flip-flops held the request's constant | testbench run passes                 |
| of 128 and 72 (section 7.2).      | bits or response bits that the tile    |                                      |
|                                   | never reads, so they served no         |                                      |
|                                   | function.                              |                                      |
+-----------------------------------+----------------------------------------+--------------------------------------+
| ``trst_n`` clears the MBIST       | Design review case W1. The first       | ``top-spine-fields``, testbench run  |
| status synchronizer through       | capture after ``trst_n`` with ``tck``  | ``+test=mbist``, which fails on the  |
| ``jlte_sync2_clear`` (section 4). | stopped showed a done from before the  | frozen RTL                           |
|                                   | reset.                                 |                                      |
+-----------------------------------+----------------------------------------+--------------------------------------+
| The ring position of the tile     | A drain that went on through an AXI    | ``rtl-reset-mends``, testbench run   |
| totals is cleared only with both  | reset turned the ring while the reset  | ``+test=reset_axi``, which fails on  |
| resets asserted, so an AXI reset  | held its position at 0. A reset that   | the earlier RTL                      |
| alone keeps it (interface         | ended between the beats of indices 32  |                                      |
| specification, section 9.2).      | and 34 put ``TILE_ITER``,              |                                      |
|                                   | ``TILE_DROP`` and ``TILE_SLIP`` in the |                                      |
|                                   | wrong slots for every later run.       |                                      |
+-----------------------------------+----------------------------------------+--------------------------------------+
| The divider stops ``aclk`` only   | The reset synchronizers and the hold's | ``rtl-reset-mends``, the four-state  |
| once the five AXI handshake       | history can power up like a finished   | reset simulation, which fails on the |
| outputs read 0, and sets its low  | reset. ``aclk`` could then stop before | earlier RTL from the directed starts |
| phase when the hold request ends  | any edge had reset the AXI flip-flops, | and two random starts                |
| (section 4).                      | which showed their power-up values     |                                      |
|                                   | after the release.                     |                                      |
+-----------------------------------+----------------------------------------+--------------------------------------+
| The fabric port's request stage   | The stage took its reset from the tap, | ``rtl-reset-mends``, testbench run   |
| is cleared from the reset stage   | one cycle late, so ``fab_req_valid``   | ``+test=reset_core``, which fails on |
| before the channel's tap, as      | could be 1 in the first cycle of a     | the earlier RTL                      |
| ``fab_rsp_ready`` is (section 4). | core reset.                            |                                      |
+-----------------------------------+----------------------------------------+--------------------------------------+
| The MBIST fail flags change only  | Done and the fail flags were cleared   | ``rtl-reset-mends``, testbench run   |
| when an MBIST ends, the TAP side  | in one cycle while the synchronized    | ``+test=mbist_fail``, which fails on |
| takes them only while its         | done still read 1, so a capture after  | the earlier RTL                      |
| synchronized done is 0, and       | a retest request or a core reset       |                                      |
| running and done never change in  | showed done with every SRAM passed.    |                                      |
| one ``clk`` cycle (sections 3 and |                                        |                                      |
| 7.5).                             |                                        |                                      |
+-----------------------------------+----------------------------------------+--------------------------------------+


12.7 Release 1.1 testbench runs
-------------------------------

The sign-off command runs at most twelve testbench runs, as its rules for a
design state, and the architecture plan allows twelve (section 8, and
section 9.1 for release 1.1). Release 1.1 (section 13) keeps release 1.0's
twelve runs. The forbidden stop's cases
(run record ``bench-forbidden-stop``) run in ``+test=classify`` of the patch
set's bench, after the classification cases of section 12.2.

Two ways were open: to put the new cases into the run of closest function,
or to fold two release 1.0 runs into one, such as the three single-reset
runs with each reset still applied alone in turn. The first was taken, for
these reasons:

* The forbidden stop acts on the first forbidden tuple, whose
  classification the classify run checks, and the first of the new cases
  times a CAM word against a classification.
* Every release 1.0 run keeps its name and its cases in release 1.1, so a
  miss names the same run in both releases, and the mutant and coverage
  records of the two releases compare run by run. Folding the reset runs
  would change three runs that have nothing to do with the new function.
* The classify run stays well inside the time budget: it took 4.5 s and
  the separate forbidden stop run 3.1 s in the clean build of run
  ``clean-signoff-1.1``, and all runs together stay under the command's
  40 s.

The forbidden stop's cases start with their own power-up, which applies all
three resets, and set the fabric model, the AXI master and the program that
they need, so they see the state that a run of their own gave them. Their
test numbers (40 to 50) and run numbers (0x640 on) differ from those of the
classification cases. Every check keeps its own failure message, and every
note of the new cases starts with ``forbidden_stop:``. On the release 1.0
RTL the classify run passes its classification cases and fails at the
forbidden stop's first check, the first read of ``RUN_MODE`` (``make
sim-eco-on-release``).

In the patch set's bench each run's task stands in a fork of its own, which
Verilator builds as a function of its own. Called straight from the
sequencer, every task was copied into one function of 226,000 lines, whose
compilation took 40 minutes on one core; the runs now compile side by side
at the bench's pinned four jobs (run ``bench-twelve-runs``). What the runs
check is unchanged.

13. Release 1.1
===============

13.1 Function
-------------

Release 1.1 adds the forbidden stop of the interface specification,
section 11.4: a run can end at its first forbidden outcome, so that the
histogram, the tile counters and the LFSR states describe the failing
iteration. The tile gets the configuration word ``MODE`` (``cfg_addr``
0x04D) and the top the register ``RUN_MODE`` (0x00024) and ``STATUS`` bit
25. No port of either level changes.

The change is made as a functional ECO on the routed databases of release
1.0. Release 1.0's RTL, testbench, model, constraints and flow scripts stay
as they are, and ``make`` rebuilds its layouts bit for bit, which ``make
check-release-layouts`` holds to the digests of its clean build. The
release 1.1 sources are the patch set in ``eco/stop_on_forbidden/``, which
``make eco-src`` applies to a copy under ``build/``.

13.2 Logic
----------

The tile's ``MODE`` bit is one flip-flop in the configuration port. A
forbidden tuple with the bit set clears ``running`` and holds back the
restart of the next iteration in the same cycle, the way the final
iteration of ``ITER_LIMIT`` does. A tuple that an allowed entry with bin 31
matches does not stop the tile. The top's run control registers the OR of
the eight forbidden flags once the 8-cycle holdoff after START has passed,
and a forbidden stop then takes the run word's place on the configuration
path, ahead of feedback's ``BIAS`` word and a ``CONFIG`` word. The flag that
it has sent one stop word in this run, and a two-cycle pulse that sets
``STATUS`` bit 25 in the AXI clock, make up the rest. The register that
carries the flags adds one cycle, which gives the 5 cycles of the interface
specification from the failing tile's counter write to the stop word at
every tile's port.

13.3 ECO
--------

The patched RTL is synthesized with release 1.0's script and settings.
``scripts/eco_patch.py`` compares that netlist with release 1.0's
synthesized and routed netlists, by hashes of every net's cone and by
signatures over random patterns, and finds the endpoints whose function
changed. It traces them to points of change, release nets that one new net
can replace for their whole fan-out, so that the release cones behind them
and the nets' loads, buffers and wires are kept. The ECO script
(``flow/common/eco.tcl``, with each level's scene loader, electrical
repair and hold margin from its settings) adds the new cells in
free sites with every release cell locked, removes the old drivers of the
points, reroutes the touched nets only, repairs timing and electrical
limits with buffers in free sites and sizes no release cell, and then runs
the level's own final stage. The top's ECO takes the ECO tile's views and GDS.

The new flip-flops stay out of the scan chains, so the chains, their
lengths and the scan shift simulation are those of release 1.0, and the
routed scan wiring is not touched. The cost is that the D inputs of the new
registers (one in the tile, six in the top) are not observed in scan and
their outputs are not controlled by it.

The sizes of the ECO are listed below (runs ``eco-plan``, ``eco-tile-first``
and ``eco-top-first``).

=====================================  ==============  ==============
figure                                 tile            top
=====================================  ==============  ==============
endpoints with a changed function      170             61
points of change                       2               3
new registers                          1               6
cells added (patch and repair)         19              63
cells removed                          2               7
cells moved or resized                 0               0
nets rerouted                          41              157
goal on cells added, at most           80              300
goal on nets rerouted, at most         200             600
=====================================  ==============  ==============

13.4 Sign-off
-------------

Each level has a second sign-off configuration,
``signoff/jlte_tile_stop.toml`` and ``signoff/jlte_top_stop.toml``. Each
includes its level's limits of this specification unchanged, names the
patched sources and the ECO layouts, and has a frozen table that starts
from the level's routed release database and keeps ports, pins, outline
and placement (and the tile's pin order), with the removed cells excepted.
Equivalence compares the ECO netlist with the resynthesized patched RTL.

The testbench of release 1.1 has release 1.0's twelve runs, with the
forbidden stop's cases in the classify run (section 12.7). Its first form
had a thirteenth run, ``+test=forbidden_stop``, which the sign-off
command's rules and the architecture plan do not allow, and both ECO
configurations ended SIGNOFF OPEN on the run count in the clean build of
commit ed75d70 (run ``clean-signoff-1.1``). In the clean build of commit
70318bd (run ``clean-signoff-1.1b``) all four configurations give SIGNOFF
PASS, the ECO layouts equal those of the first clean build (``make
check-release-1.1-layouts``), and the release runs pass on all four (run
``release-1.1b``). Release 1.1 is signed off.

14. Release 2.0
===============

14.1 Outline
------------

Release 2.0 is release 1.1's top in a shorter outline, for a chip floorplan
that needs a shorter block. Its netlist is release 1.1's synthesized top,
unchanged, and its tiles are release 1.1's tile, unchanged, at the same
pitch and orientations. Every port keeps its name, direction, width, clock
and budget, and only pin positions change. Releases 1.0 and 1.1 stay as they
are, and ``make`` rebuilds them bit for bit.

The compact top's flow (``flow/jlte_top_compact``) has its own setup,
floorplan, pin, power grid and route scripts, which call the steps that it
shares with the release top from ``flow/jlte_top/floorplan_procs.tcl`` and
``flow/jlte_top/route.tcl``. Its placement, clock tree, global route and
final stage are the release top's scripts, run on the compact database,
and its route runs the release top's route and one more hold repair
(section 14.4). Two repair settings are kept in the database
by the compact top's floorplan: the router's repair leaves out the cures of
coupling noise on nets into and over hardened blocks, which no sign-off
check times and which put about 6,300 buffers into the top at placement,
and it keeps every port's buffer.

The outline is given below. Width, tile pitch, channels and margins are
release 1.0's, so the tiles and the M7 straps over them keep their x
positions.

========================================  =====================
quantity                                  value
========================================  =====================
tile                                      129.492 by 58.860 um
tile pitch across a row                   139.392 um
channel between tiles                     9.900 um
spine height, 169 rows                    45.630 um
die width                                 550.260 um
die height                                166.050 um
die area                                  91,371 um2
========================================  =====================

14.2 Pins and spine
-------------------

Each tile's fabric channel, its 204 request and response bits, leaves on
M7 at the die edge beyond that tile, within the tile's x extent less 2 um at
each corner: tiles 0 to 3 on the south edge, tiles 4 to 7 on the north
edge, each channel in port bit order from west to east on every second M7
track clear of the straps. The wire from the port buffer in the spine to
the pin runs on M7 across the tile and the core margin, 60.2 um and more,
with no repeater, since no cell stands over a tile. The tile routes on M1 to M6 and the top only on
M7 over it, and the floorplan closes every tile on M2 to M5 but for its
0.4 um strip of pins. The AXI, TAP, clock, reset and scan ports enter
through the centre channels as in release 1.0.

The attach stage and the fabric port stage of channel k are fenced into a
band of 20 rows in front of tile k, so the port registers stand behind the
tile that their wires cross. The spine's height is set by the bump array
(section 14.3), not by its logic, SRAMs or routing: the top's cells take
about a fifth of its core.

The four SRAMs stand upright, as in release 1.0, in pairs at the ends of
the spine: banks 0 and 1 at the west end at MY with their pins facing
east, banks 2 and 3 at the east end at R0 with their pins facing west, 6 um
apart within a pair. The attach bands of tiles 0, 3, 4 and 7 start 2 um
beside them. The plan turned the SRAMs on their side in one row across the
spine. Turned, an SRAM's M4 pins face along M4's direction, and the router
reaches them only by M4 wire against it, on a vertical M4 track through the
pin. The pins stand on three grids a third of that track pitch apart, and
the write data and address pins had no access point on any track grid
tried. Upright in the middle of a 45.63 um spine, 42 um SRAMs leave every
wire along the spine to cross them, and global route overflowed. At the ends
of the spine no wire runs past them (run ``top-compact-floorplan``). The
histogram's paths to the SRAMs run up to about 230 um along the spine.

14.3 Power grid
---------------

The core grid and the tile grid are release 1.0's. The M7 straps over the
tiles keep their x phase, so the tiles' M6 straps are fed at the same
points and the tile's own IR analysis stays true. Each SRAM keeps its own
M5 to M7 straps, whose M5 straps cross its 55 M4 bars of each net with 14
cuts a bar, and whose M7 straps run at 2.70 um, as release 1.0's do.

The bump array has four rows at 25 and 75 um either side of the spine's
centre line and columns on the die's centre line and every 50 um from it.
The outermost columns then stand over the SRAM pairs at the spine's ends,
with a bump of each net 25 um above and below every SRAM's centre. The
outer rows' 16 um pads must lie inside the die, which takes a die at least
166 um tall, and so a spine of at least 169 rows. In the block's
coordinates the bump centres lie at x = 25.13 + 50i and y = 8.025 + 50j um
(i from 0 to 10, j from 0 to 3), VDD where i + j is odd. With the release
top's columns, 25 um either side of the die's centre, every SRAM was an IR
hot spot (run ``top-compact-signoff``).

14.4 Timing
-----------

Flat timing first counted the fabric ports' budgets from the mean clock
arrival of every register, the tiles' own included, which comes about 8 ps
before the mean of the top's own session. The fabric inputs' registers
stand at the spine's edges, where the tree's leaves arrive late, so their
hold read that much worse in flat timing. The compact top's route therefore
repeats the routed hold repair with a margin of 14 ps, the 1.06 GHz grade's
routed hold margin (section 15.1). Flat timing now counts the ``fab_`` and
``axi_`` budgets from the mean arrival of the top's own registers, as the
top's sign-off session does, and release 2.0 keeps the repeat so that its
layout stays equal to its recorded digests.

14.5 Targets
------------

Release 2.0 meets every target of this specification at the same corners,
modes and budgets as release 1.1. Its own targets are given below. The die
area, cells, slack and power are goals of its sign-off configuration,
``signoff/jlte_top_compact.toml``, which includes the top's limits of this
specification unchanged and reads release 1.1's tile run for its levels
check. The IR and flat timing figures are the project's own checks. The
power goal is release 1.1's power over the virus window on its present
layout (run ``signoff-sram-m7``).

====================================================  ==========================
figure                                                release 2.0 target
====================================================  ==========================
die area, width unchanged                             at most 92,000 um2
top cells placed, own                                 at most 30,000
setup slack at SS, every mode, top and flat           at least +15 ps
hold slack at FF, every mode, top and flat            at least +3 ps
virus power at SS over the virus window               at most 64.87 mW
static IR drop, both levels, 1.25 times virus load    at most 3% per rail
====================================================  ==========================

14.6 Sign-off
-------------

Release 2.0's top gives SIGNOFF PASS in its release run of the clean
build of commit 6a6d2ec, with nothing pending, and every own check of
release 2.0 passes there (run ``clean-signoff-2.1b``). It meets every goal
of section 14.5: 91,371 um2, 27,631 cells, +81.2 ps setup at SS, +7.6 ps
hold at FF, 63.94 mW over the virus window, and flat timing of +29.9 ps
setup and +9.5 ps hold. Release 2.0 is signed off.

15. Release 3.0
===============

15.1 Grade
----------

Release 3.0 is the 1.2 GHz speed grade of release 2.0, for chips that clock
the fabric at 1.2 GHz. It has release 1.1's RTL and function and release
2.0's outlines, pins, bumps and grid, and both levels are synthesized and
laid out afresh for a core clock of 833 ps. Latencies are counted in
cycles, so the iteration interval stays 25 cycles, 48 million iterations a
second in each tile. Releases 1.0, 1.1 and 2.0 stay as they are and rebuild
to their recorded digests.

A grade is one set of values for each level, kept in one file of
``constraints/grades`` (``1060.toml`` for releases 1.0 to 2.0,
``1200.toml`` for release 3.0). The constraints read it through
``constraints/grade.tcl``, make through ``grade_value``, and every sign-off
mode names its grade in ``JLTE_GRADE``, so no script or constraint file is
copied for a grade. The two grades are compared below.

======================================  ======================  ====================
value                                   1.06 GHz grade          1.2 GHz grade
======================================  ======================  ====================
``clk`` period (``period_ps``)          943 ps                  833 ps
``aclk`` period                         1,886 ps                1,666 ps
tile ports (``tile_port_ps``)           330 ps                  292 ps
``fab_`` ports (``fab_port_ps``)        470 ps                  416 ps
``aclk_phase`` (``aclk_phase_ps``)      470 ps                  416 ps
``axi_`` ports (``axi_port_ps``)        850 ps                  751 ps
``tap_`` ports (``tap_port_pct``)       50% of ``tck``          50% of ``tck``
SLVT by setup repair (``slvt_repair``)  no                      yes
setup repair at placement               no                      yes
SRAM power for IR (``sram_mw``)         5 mW                    5.66 mW
registers per tile clock leaf buffer    up to 64                up to 32
compact top's routed hold margin        14 ps                   8 ps
tile outline                            sized from the netlist  129.492 by 58.860 um
SRAM grid straps M5, M6, M7 (top)       0.120, 0.288,           0.216, 0.576,
                                        0.544 um                0.544 um
======================================  ======================  ====================

Each budget is the 1.06 GHz grade's share of the period, rounded up so
that the block gets none of the rounding: 330 x 833 / 943 = 291.5 ps,
470 x 833 / 943 = 415.2 ps, and 850 x 1666 / 1886 = 750.9 ps. The AXI
master samples ``aclk_phase`` on ``clk``, so it has the ``fab_`` share.
The uncertainty stays 28 ps for setup and 8 ps for hold, and OCV 5%, so a
path has 805 ps of the period. The SRAM power is 5 mW per macro accessed in
every cycle at 1.06 GHz, scaled with the clock.

15.2 Threshold voltages
-----------------------

Synthesis maps to regular and low threshold cells only. The layout stages
read the SLVT views as well, with every SLVT cell barred, and the bar is
lifted only inside setup repair (``repair_setup`` in
``flow/common/kit.tcl``). Setup repair first runs with regular and low
cells; where paths still fail, a second pass lifts the bar and changes
only the cells of the failing paths. Electrical and hold repair never see
SLVT cells, so hold buffers are regular. In release 3.0 the first pass met
setup at every stage of both levels, and neither partition holds an SLVT
cell (section 15.5).

15.3 Tile
---------

The tile is release 1.1's tile RTL synthesized at 833 ps (19,408 cells)
and laid out by the tile's own scripts in release 2.0's outline, with the
same pin order, pin positions and grid, so its abstract is a drop-in for
release 2.0's. The outline is full at the specification's 58%, so the
layout uses the moves that add no area before buffers: setup repair sizes
cells between regular and low threshold. Setup is repaired at placement
already, because the placed paths meet 833 ps by only 6 ps before repair.

The worst paths of each class of section 6.2 and of the reset input are
given below at placement (after its repair) and on the final layout, at
SS (``make tile-1200-paths``, run ``grade-1200-first``).

================================  =========  ============
class                             placement  final layout
================================  =========  ============
reset input fan-out               +50.2 ps   +40.4 ps
expiring skew counter to the      +173.2 ps  +140.9 ps
fabric port register
final load response to capture    +45.9 ps   +65.0 ps
capture to CAM                    +52.3 ps   +78.9 ps
CAM to bin counters               +76.6 ps   +45.9 ps
drain                             +268.9 ps  +254.1 ps
any path                          +45.9 ps   +28.7 ps
================================  =========  ============

At 1.2 GHz the clock tree's current made two leaf buffers VSS hot spots of
the tile's drop, at 1.61 and 1.60 mV against the floor of 1.575 mV, each
buffer driving up to 64 registers. The grade gives each leaf buffer at most
32 registers, and the worst drops are then 1.36 mV on VDD and 1.10 mV on
VSS with no hot spot, while the final layout's setup slack went from +30.1
to +28.7 ps in the flow's last session (run ``grade-1200-first``).

15.4 Top
--------

The top is release 1.1's top RTL synthesized at 833 ps (20,563 cells) and
laid out by the compact top's scripts in release 2.0's outline, with the
same die, spine, SRAM pairs, pins, bump array and grid, around eight
release 3.0 tiles. Flat timing counts the ``fab_`` and ``axi_`` budgets
from the mean clock arrival of the top's own registers, as the top's
sign-off session does (section 14.4). The route repeats the routed hold
repair with the grade's margin of 8 ps, because sign-off reads the hold of
some fabric inputs at FF about 5 ps worse than the flow's session with both
corners loaded: with the release top's routed margin of 4 ps alone, two
ends from ``fab_rsp_data`` missed hold by 1.1 ps. The repeat added 54 hold
buffers to the layout with 0.800 um M7 SRAM straps and adds 10 to the
final one, against about 1,000 of release 2.0's repeat at 14 ps. The final
netlists hold 2,079 hold buffers in release 3.0 and 2,814 in release 2.0
(run ``clean-signoff-3.0b``). The layout with 0.800 um M7 straps held
1,558 (run ``clean-signoff-3.0``). In the final layout the clock tree's hold repair inserted 1,431 buffers
against 1,257, and at global route the router took back its pass of setup
and hold repair, whose 449 hold buffers had left setup 2.7 ps worse when
timed in full, so that the hold repair after it padded 452 failing ends
with 634 buffers, where the earlier layout kept 236 at that stage.

At 5.66 mW per SRAM, the VDD pins of ``u_sram3``, the outer SRAM of the
east pair, dropped 6.58 mV with release 2.0's SRAM grid, over the top's
hot-spot floor of 5.985 mV. The grade widens the M5 and M6 straps of the
SRAMs' own grids, from 0.120 to 0.216 um on M5 and from 0.288 to 0.576 um
on M6, with their pitches, the M7 straps, the core grid, the mesh and the
bumps unchanged. The worst SRAM pin then drops 5.47 mV in a run of the
power and IR checks alone and 5.65 mV in the clean build's whole run, with
the tiles' power, 0.34 mV under the floor, and the top has no hot spot
(runs ``clean-signoff-3.0`` and ``clean-signoff-3.0b``, estimate).
Wider M7 straps lowered the pin by only 0.19 mV and broke the kit's 0.640 um
limit on M7 width. This is the one change of release 2.0's grid in release
3.0.

15.5 Targets and sign-off
-------------------------

Release 3.0 meets every target of this specification with the grade's
clocks and budgets, and its own targets are given below with the figures
of the clean build of commit 6a6d2ec (run ``clean-signoff-2.1b``), those
of sign-off from the release runs of both configurations. Power is
averaged over the virus window.

==========================================  ==========================  ==========================
figure                                      target                      release 3.0
==========================================  ==========================  ==========================
setup at SS, every mode, tile and top       met                         +34.3 ps, +42.1 ps
hold at FF, every mode, tile and top        met                         +5.7 ps, +3.4 ps
flat timing, setup at SS, hold at FF        met                         +28.7 ps, +7.9 ps
tile utilization at placement               58% within 2 points         58.60%
SLVT share of each partition                at most 25%                 0% at every stage
top cells placed, own                       at most 30,000              26,555
die, tile outline                           91,371 um2, 7,621.9 um2     the same
static IR, both levels, 1.25 times virus    at most 3% per rail         1.41% VDD, 1.14% VSS
virus power at SS                           reported                    73.02 mW, 0.9% leakage
iteration interval, zero skew               25 cycles                   25 cycles
==========================================  ==========================  ==========================

``signoff/jlte_tile_1200.toml`` and ``signoff/jlte_top_1200.toml`` give
SIGNOFF PASS in their release runs of that build, with nothing pending,
and every own check of release 3.0 passes there, so release 3.0 is signed
off.

16. Release 2.1
===============

16.1 Changes
------------

Release 2.1 is release 2.0's compact top laid out again at the 1.06 GHz
grade for less power and fewer cells. It keeps release 1.1's RTL, function
and testbench, the 1.06 GHz clocks and budgets, release 2.0's die, spine,
SRAM pairs, pins, bumps and grid, and release 1.1's tile with its views,
so that its views replace release 2.0's one for one. Its floorplan and
placement equal release 2.0's byte for byte, and its scan chains have
release 2.0's lengths and polarity. The tile is not laid out again,
because at 833 ps the same RTL in the same outline took 0.4% more cell
area and 2.55 pJ a cycle against 2.52 pJ at 943 ps (run
``clean-signoff-3.0b``), so the release 1.1 tile is not oversized for its
clock, and its leakage is only about 4% of its power.

Everything release 2.1 does differently is a value of the release in
``constraints/releases/2.1.toml``. ``constraints/release.tcl`` reads
``constraints/releases/default.toml``, which holds the values of releases
1.0 to 3.0, and then the file of the release that ``JLTE_RELEASE`` names,
and the top's settings, its clock tree, global route, route and final
stages read the result. Every default value turns its step off, so the
other releases rebuild to their recorded digests. The values are listed
below.

==============================  ======================  ================================
value                           releases 1.0 to 3.0     release 2.1
==============================  ======================  ================================
clock tree cells                ``BUFx12f`` LVT         ``BUFx4f``, ``BUFx6f``,
                                                        ``BUFx8``, ``BUFx12f`` RVT
leaf slew aim at SS             the builder's 37.5 ps   55 ps, capped by the builder
                                                        at 42.3 ps
port budgets                    read at stage start     read at stage start
setup kept on global routes     none                    20 ps, on the paths under it
                                                        alone
power recovery after route      none                    down to 45 ps of setup slack
routed hold repeat              the grade's (14 ps at   8 ps
                                1.06 GHz, 8 ps at
                                1.2 GHz)
==============================  ======================  ================================

16.2 Targets
------------

The targets of release 2.1 are those of this specification at the 1.06
GHz grade and the goals below. The own power is the top's ``power_mw``
less its ``macro_power_mw``, since the tiles and SRAMs count as macros.
Power is averaged over the virus window (section 12.2). The own power
goal is 5% below release 2.0's 7.49 mW, and the whole power may not
exceed release 2.0's 63.94 mW (run ``signoff-window``). The cell goal
lies below release 2.0's count by most of the about 1,000 hold buffers of
release 2.0's 14 ps repeat, which release 2.1 leaves out.

==========================================  ==========================
figure                                      release 2.1 goal
==========================================  ==========================
virus power at SS, top's own logic          at most 7.11 mW
virus power at SS, with tiles and SRAMs     at most 63.94 mW (estimate)
top cells placed, own                       at most 27,000
setup at SS, every mode, top and flat       at least +15 ps
hold at SS and FF, every mode, top, flat    at least +3 ps
SLVT cells                                  none
static IR, top at the virus load            at most 1.9%, no hot spot
static IR, both levels, 1.25 times virus    at most 3% per rail
die, iteration interval                     91,371 um2, 25 cycles
==========================================  ==========================

The flow's margins are derived from these floors. On global routes the
repair keeps 20 ps of setup in hand and changes only the cells of the
paths under it. The power recovery after the route gives setup slack to
smaller and regular threshold cells down to 45 ps, the floor of 15 ps
plus 27.5 ps, rounded up. That is the largest amount by which flat timing
has read a top path worse than the flow's last session (release 2.0's
worst path, run ``lp-trials``). Hold is then repaired again at the flow's
usual routed margin of 4 ps, and the routed hold repair is repeated at
8 ps, the floor of 3 ps plus the 4.9 ps by which the router's extraction
reads the fabric inputs' hold better than sign-off's (section 16.4),
rounded up.

16.3 Power and cells
--------------------

The top's own power is almost all clock tree and flip-flops. Release 2.1
builds the tree from regular threshold buffers of four sizes, with the
leaves aiming at a slower edge, so that each leaf is smaller and draws
less internal power. The recovery after the route resizes about 2,300
cells, most of them down and about 500 from LVT to RVT, and the 14 ps
repeat of release 2.0 is left out. The table compares both releases over
the virus window, release 2.0 from run ``signoff-window`` and release 2.1
from run ``release-2.1-cells``.

==========================================  ======================  ======================
figure                                      release 2.0             release 2.1
==========================================  ======================  ======================
virus power at SS, top's own logic          7.49 mW                 7.04 mW
clock group                                 2.849 mW                2.446 mW
sequential group                            3.953 mW                3.927 mW
combinational group                         0.689 mW                0.670 mW
virus power with tiles and SRAMs            63.94 mW (estimate)     63.49 mW (estimate)
top cells placed, own                       27,631                  26,795
cell area, own                              4,371.7 um2             4,215.2 um2
clock tree buffers                          483                     695
hold buffers                                2,440                   1,956
setup at SS, hold at FF (sign-off)          +81.2 ps, +7.6 ps       +46.8 ps, +7.3 ps
flat timing, setup at SS, hold at FF        +29.9 ps, +9.5 ps       +29.9 ps, +8.1 ps
clock skew, mean insertion at SS            14.8 ps, 383 ps         40.7 ps, 479 ps
==========================================  ======================  ======================

The own power is 0.45 mW lower, 6.0%, most of it in the clock group,
where the switching power into the clock nets stays about the same and
the buffers' internal power falls. The tree of smaller, slower buffers
needs 212 more buffers, nearly triples the clock skew at SS and brings
the mean arrival 95 ps later, and timing still meets every floor. The
cells are counted by ``scripts/cell_origins.py``. Release 2.1 holds 484
fewer hold buffers, since it has no 14 ps repeat, and 49 fewer setup
buffers. Flat timing's worst setup path lies inside a tile in both
releases. Its worst path of the top's own, in the histogram's adder, reads
+30.4 ps, where the flow's last session reads +42.2 ps.

16.4 Flow and sign-off timing
-----------------------------

The flow's sessions read the hold of some fabric inputs at FF about 5 ps
better than sign-off. The difference has two causes (run
``timing-correlation``). The port budgets count from the register nearest
the mean clock arrival, which the constraints pick when they are read. A
routed stage reads them when it loads its database, before any
parasitics, and picks another register than sign-off, whose clock arrives
2.3 ps earlier at 1.06 GHz, so every fabric input reads that much worse.
The router's own extraction builds a finer RC network of the clock nets
than sign-off's OpenRCX run, and at FF the capture clock arrives 2.7 to
6.3 ps earlier in the flow, so the fabric inputs read up to 4.9 ps better.
Paths between registers see the shift at both ends, so only the ports are
affected. The driving cell, derates, uncertainty, load, libraries and
corners loaded agree.

Release 2.1 reads the port budgets at stage start, as the other releases
do. Read again on extracted wires, the router's session took an ``aclk``
register as the reference of the ``clk`` budgets, whose ``clk`` latency
counts as 0 there, so the fabric outputs read -332 ps and 5,298 hold
buffers went onto the fabric inputs (run ``signoff-window``). Both causes
lie inside the 8 ps repeat of section 16.2.

16.5 Sign-off
-------------

``signoff/jlte_top_lp.toml`` signs off release 2.1's top with the locked
limits of ``signoff/jlte_top_lp.limits.toml``, release 1.1's RTL and
testbench, and the levels check on the ``jlte_tile_stop`` run. It gives
SIGNOFF PASS in its release run of the clean build of commit 6a6d2ec,
with nothing pending, and every own check of release 2.1 passes there
(run ``clean-signoff-2.1b``), so release 2.1 is signed off. Its recorded
figures come from run ``release-2.1-cells`` on the same layout.
