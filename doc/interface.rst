=====================================
Jonkoping-LTE interface specification
=====================================

1. Block and handshakes
=======================

``jlte_top`` is the memory-ordering litmus test engine as the chip sees it.
It contains eight instances of the hardened tile ``jlte_tile``
(``u_tile0`` to ``u_tile7``), the top logic that programs the tiles and
collects their results into a histogram, an AXI4-Lite register port and a
user data register on the chip's IEEE Std 1149.1 TAP. Tile k owns fabric
channel k. The tile's ports face the top's spine and are specified here as
well, because they are checked through instance ``u_tile0``.

A valid/ready channel transfers one word at a rising edge of its clock at
which valid and ready are both 1. A sender holds valid and the data unchanged
from the cycle in which it raises valid until the transfer. The configuration
and drain channels between the top and a tile have no ready, and the receiver
takes every word. Cycles are ``clk`` cycles unless stated otherwise, and
cycle c + n is n rising edges of ``clk`` after cycle c.

2. Clocks
=========

The block has three clocks, listed below.

========  ==============================================  ===============================================================  ======================
clock     source                                          period                                                           relation
========  ==============================================  ===============================================================  ======================
``clk``   input port                                      943 ps (1.06 GHz) in ``func`` and ``mbist``, 10 ns in ``shift``  reference
``aclk``  made inside ``jlte_top``, ``clk`` divided by 2  1,886 ps (530 MHz), equal to ``clk`` in ``shift``                synchronous to ``clk``
``tck``   input port                                      40 ns (25 MHz)                                                   asynchronous
========  ==============================================  ===============================================================  ======================

The AXI4-Lite ports belong to ``aclk``, which does not leave the block.
``aclk_phase`` is a ``clk``-domain output driven by a flip-flop. It is 1 in
exactly those ``clk`` cycles that end with a rising edge of ``aclk``, which
is every second cycle. The AXI master outside is clocked by ``clk`` and uses
``aclk_phase`` as its clock enable, so it samples the ``axi_`` outputs and
changes the ``axi_`` inputs only at ``clk`` edges that end a cycle with
``aclk_phase`` = 1. When ``rst_n`` and ``arst_n`` have both been asserted
for 4 cycles after their synchronizers, ``aclk`` stops low and
``aclk_phase`` is 0 until either of them ends. At power-up ``aclk`` can run
on for a few cycles of that time, with ``aclk_phase`` at 0, until an edge
has cleared the AXI handshake outputs. During either of them alone ``aclk``
keeps running.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0), ``shift``
(``test_mode`` = 1, ``clk`` at 10 ns, divider bypassed) and ``mbist``
(functional clocks while MBIST runs). ``test_mode`` is static within a mode.

3. Resets
=========

The three resets are active low. ``rst_n`` resets the core (the ``clk``
flip-flops, the tiles included), ``arst_n`` resets the AXI slave and its
registers, and ``trst_n`` resets the TAP user data register. ``rst_n`` and
``arst_n`` may change at any time. The top synchronizes both of their edges
to ``clk`` in two cycles. With ``rst_n`` sampled low at the end of cycle c,
the core reset passes the top's three-stage reset pipeline and holds the
tiles and the top's own core logic alike from cycle c + 5. With ``arst_n``
sampled low at the end of cycle c, the AXI-domain reset is asserted from
cycle c + 3 and taken at the next rising edge of ``aclk``. Transfers completed
at a port in the cycles between are discarded by the reset. ``trst_n`` clears the TAP user data register asynchronously and needs
no ``tck`` edge.

The minimum lengths below hold for each reset alone and for any set of them
asserted together. ``clk`` must run during ``rst_n`` and ``arst_n``, whereas
``tck`` may be stopped.

==========  =================
reset       minimum length
==========  =================
``rst_n``   16 ``clk`` cycles
``arst_n``  16 ``clk`` cycles
``trst_n``  20 ns
==========  =================

The following table states what a reset of one domain alone does.

+------------+------------------------------------------+------------------------------------------+
| reset      | clears                                   | keeps                                    |
+============+==========================================+==========================================+
| ``rst_n``  | The tiles (configuration, tag table,     | The histogram contents apart from an     |
|            | tuple, counters), the spine stages, the  | aborted test's row (all undefined if     |
|            | histogram accumulator, the feedback      | MBIST was running), every AXI register   |
|            | controller and the MBIST controller with | including the generation,                |
|            | its done and fail flags. A test whose    | ``RUN_NUMBER``, ``TEST``, the ``TILE_``  |
|            | final drain has not made its last        | totals, a pending START and a pending    |
|            | histogram write when the core enters     | CLEAR, the TAP user data register, and   |
|            | reset is aborted, ``STATUS`` shows it as | ``aclk``. A pending START is issued      |
|            | aborted, and its row is not defined.     | after the quiet time on the              |
|            |                                          | configuration that the reset left        |
|            |                                          | (``LENGTH`` 0, ``ITER_LIMIT`` 0, no      |
|            |                                          | valid CAM entry), and that run ends only |
|            |                                          | with STOP. A CLEAR that the reset cut    |
|            |                                          | short is done again after it. An AXI     |
|            |                                          | access that needs the core (a ``HIST``   |
|            |                                          | read, a ``CONFIG`` write, the effect of  |
|            |                                          | START or CLEAR) waits until the core is  |
|            |                                          | out of reset and then completes.         |
+------------+------------------------------------------+------------------------------------------+
| ``arst_n`` | The AXI slave and the registers of       | The core. A running test goes on to its  |
|            | section 10 that have a reset value,      | end and its final drain, without         |
|            | among them the generation,               | periodic drains or feedback from the     |
|            | ``RUN_NUMBER``, ``TEST``,                | reset on, and writes its own histogram   |
|            | ``DRAIN_INTERVAL``, the feedback         | row. That drain sets done only when it   |
|            | registers, the ``TILE_`` registers, and  | ends after the AXI domain has left       |
|            | a pending START or CLEAR.                | reset. No START, STOP or CLEAR is issued |
|            |                                          | during the reset.                        |
+------------+------------------------------------------+------------------------------------------+
| ``trst_n`` | The TAP user data and update registers.  | The core and the AXI slave.              |
|            | The MBIST controller is held in reset,   |                                          |
|            | so a running MBIST is aborted and the    |                                          |
|            | histogram contents are undefined         |                                          |
|            | afterwards.                              |                                          |
+------------+------------------------------------------+------------------------------------------+

No port accepts a transfer while the logic behind it is in reset.
``fab_req_valid[k]`` and ``fab_rsp_ready[k]`` are 0 while channel k is in
reset, and the channel leaves reset in the same cycle as tile k.
``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and
``axi_rvalid`` are 0 while the AXI domain is in reset or ``aclk`` is
stopped. The TAP user data register holds 0 while ``trst_n`` is low, and
capture, shift and update have no effect then. Inside the block, a tile's
``freq_valid``, ``frsp_ready`` and ``drn_valid`` are 0 while the tile is in
reset, and the top sends it no configuration or drain words then.

With ``rst_n`` sampled high at the end of cycle c, ``fab_rsp_ready[k]`` is
1 from cycle c + 5, the cycle in which tile k and the rest of the core leave
reset. After the synchronized release of ``arst_n`` the AXI domain stays in
reset for two more ``aclk`` edges, whether ``rst_n`` is still asserted or
not. With ``arst_n`` sampled high at the end of cycle c and a transfer
waiting, the AXI ready outputs rise in cycle c + 7 or c + 8, depending on
the phase of ``aclk``. A transfer presented in the first cycle after a reset
is held by its sender and completes when ready rises. A START is held until
the quiet time of section 11.1 has passed.

4. Top ports
============

The ports of ``jlte_top`` are listed below. Inputs have no reset value.
Fabric channel k of a vector occupies bit k of each control signal and the
slice given for the data.

=================  ===  =====  ========  ===========  =======================================================
port               dir  width  clock     reset value  meaning
=================  ===  =====  ========  ===========  =======================================================
``clk``            in   1                             core clock
``rst_n``          in   1      async                  core reset
``arst_n``         in   1      async                  AXI-domain reset
``tck``            in   1                             TAP clock
``trst_n``         in   1      async                  TAP user register reset
``aclk_phase``     out  1      ``clk``   0            1 in a cycle that ends on a rising edge of ``aclk``
``fab_req_valid``  out  8      ``clk``   0            request valid of each channel
``fab_req_ready``  in   8      ``clk``                request ready of each channel
``fab_req_data``   out  1024   ``clk``   not defined  channel k in [128k+127:128k], section 6
``fab_rsp_valid``  in   8      ``clk``                response valid of each channel
``fab_rsp_ready``  out  8      ``clk``   0            1 in every cycle in which the channel is out of reset
``fab_rsp_data``   in   576    ``clk``                channel k in [72k+71:72k], section 6
``axi_awvalid``    in   1      ``aclk``               write address valid
``axi_awready``    out  1      ``aclk``  0            write address ready
``axi_awaddr``     in   20     ``aclk``               write byte address
``axi_awprot``     in   3      ``aclk``               ignored
``axi_wvalid``     in   1      ``aclk``               write data valid
``axi_wready``     out  1      ``aclk``  0            write data ready
``axi_wdata``      in   32     ``aclk``               write data
``axi_wstrb``      in   4      ``aclk``               0 gives no write, any other value writes the whole word
``axi_bvalid``     out  1      ``aclk``  0            write response valid
``axi_bready``     in   1      ``aclk``               write response ready
``axi_bresp``      out  2      ``aclk``  0            0 (OKAY) or 2 (SLVERR)
``axi_arvalid``    in   1      ``aclk``               read address valid
``axi_arready``    out  1      ``aclk``  0            read address ready
``axi_araddr``     in   20     ``aclk``               read byte address
``axi_arprot``     in   3      ``aclk``               ignored
``axi_rvalid``     out  1      ``aclk``  0            read data valid
``axi_rready``     in   1      ``aclk``               read data ready
``axi_rdata``      out  32     ``aclk``  0            read data
``axi_rresp``      out  2      ``aclk``  0            0 (OKAY) or 2 (SLVERR)
``tap_sel``        in   1      ``tck``                user data register selected
``tap_capture``    in   1      ``tck``                capture into the data register
``tap_shift``      in   1      ``tck``                shift the data register
``tap_update``     in   1      ``tck``                copy the data register to the update register
``tap_tdi``        in   1      ``tck``                serial data in
``tap_tdo``        out  1      ``tck``   0            serial data out, bit 0 of the data register
``scan_en``        in   1      ``clk``                scan shift enable
``test_mode``      in   1      static                 1 in ``shift`` only
``scan_in``        in   8      ``clk``                scan chain inputs
``scan_out``       out  8      ``clk``                scan chain outputs
=================  ===  =====  ========  ===========  =======================================================

The AXI4-Lite channels follow the AMBA AXI4-Lite protocol. Section 10 gives
the register map and section 12 the TAP user data register.

5. Tile ports
=============

The ports of ``jlte_tile`` are listed below in their order along the tile's
north edge, from west to east. All of them belong to ``clk``. The ``cfg_``
and ``drn_`` inputs are registered at the tile edge, and all outputs come
from flip-flops.

=================  ===  =====  ===========  ===========================================================
port               dir  width  reset value  meaning
=================  ===  =====  ===========  ===========================================================
``clk``            in   1                   core clock
``rst_n``          in   1                   synchronous core reset from the top's reset pipeline
``tile_id``        in   3                   strap, the tile number
``cfg_valid``      in   1                   configuration word valid
``cfg_all``        in   1                   1 sends the word to all tiles
``cfg_tile``       in   3                   tile that takes the word when ``cfg_all`` is 0
``cfg_addr``       in   12                  word address, section 8
``cfg_data``       in   32                  configuration data
``freq_valid``     out  1      0            request valid
``freq_ready``     in   1                   request ready
``freq_data``      out  128    not defined  request, section 6
``frsp_valid``     in   1                   response valid
``frsp_ready``     out  1      0            1 in every cycle out of reset
``frsp_data``      in   72                  response, section 6
``drn_req``        in   1                   drain request
``drn_index``      in   6                   counter to drain, section 9
``drn_valid``      out  1      0            drain data valid
``drn_data``       out  32     0            counter value, 0 while ``drn_valid`` is 0
``sts_busy``       out  1      0            run active, request outstanding or classification in flight
``sts_forbidden``  out  1      0            a forbidden tuple since START
``sts_dropped``    out  1      0            a dropped response since START
``sts_iteration``  out  16     0            iterations classified since START, low 16 bits
``scan_en``        in   1                   scan shift enable
``test_mode``      in   1                   1 in ``shift`` only
``scan_in``        in   8                   scan chain inputs
``scan_out``       out  8                   scan chain outputs
=================  ===  =====  ===========  ===========================================================

6. Fabric channels
==================

6.1 Request and response
------------------------

A tile sends one request for each load and store of its program. The request
word is laid out as follows.

========  ==========  =========================================================
bits      field       value
========  ==========  =========================================================
[7:0]     tag         {generation[1:0], thread[1:0], operation index[3:0]}
[9:8]     kind        1 load, 2 store
[15:10]   zero
[63:16]   address     48-bit byte address, section 6.2
[127:64]  store data  {pass[23:0], 32'h0, value[7:0]} for a store, 0 for a load
========  ==========  =========================================================

The response word carries the tag of its request and 64 bits of data.

======  =====  ==============================================================
bits    field  value
======  =====  ==============================================================
[7:0]   tag    tag of the request
[71:8]  data   the 64-bit word at the address for a load, ignored for a store
======  =====  ==============================================================

The block carries only the fields that the tile drives or reads. The bits
that it does not carry are listed below for channel k (0 to 7).

================  ==================================================  ==================
port              bits                                                value at the port
================  ==================================================  ==================
``fab_req_data``  [128k+15:128k+10] and [128k+103:128k+72]            0 in every cycle
``fab_rsp_data``  [72k+47:72k+16], response data bits [39:8]          ignored
================  ==================================================  ==================

The generation is the run generation loaded at START (section 11.1). The
thread and operation index name the program word that issued the request,
so a tile has at most 64 requests outstanding and each tag is outstanding at
most once.

6.2 Address and pass number
---------------------------

The address is the tile's 48-bit base ``{BASE_HI, BASE_LO}`` plus
``{iteration[15:0], slot[2:0], 3'b000}``, where the iteration is the count
since START and the slot comes from the program word. The carry out of bit 47
is dropped. Each iteration therefore uses its own 8 slots of 8 bytes, and a
run walks a window of 4 MiB above the base, starting at the base again after
65,536 iterations. The tile samples the base at START and again at each such
wrap, so a write of ``BASE_LO`` or ``BASE_HI`` during a run takes effect at
the next wrap.

The pass number separates values written in earlier runs and earlier trips
round the window. It is ``{run_number[11:0], wrap[11:0]}``, where the run
number comes with START and wrap counts the times that ``iteration[15:0]``
has rolled over from 0xFFFF to 0 since START, modulo 4,096. Stores write the
pass number into data bits [63:40]. A load observes the byte
``data[7:0]`` when ``data[63:40]`` equals the current pass number, and 0
otherwise. A location that the current pass has not written yet therefore
reads as its initial value 0, which is the initial value that the programs
assume.

6.3 Channel rules
-----------------

The spine adds 2 cycles in each direction. A request that leaves tile k in
cycle c is presented on ``fab_req`` channel k in cycle c + 2 when the fabric
is ready, and a response taken on ``fab_rsp`` channel k in cycle m reaches
the tile in cycle m + 2. With a fabric that answers L cycles after taking a
request, the round trip seen at the tile is L + 4 cycles.

The block takes a response on each channel in any cycle out of reset. The
fabric must meet these rules:

* Every request taken gets exactly one response, on the channel of the same
  number. Responses may come in any order.
* A response is presented at most 1,024 cycles after the later of the cycle
  in which its request was taken and the cycle in which ``fab_rsp_ready`` of
  the channel rose.
* A load returns the 64-bit word last stored at its address. The order in
  which the fabric makes stores visible is what the tests measure, and the
  block makes no assumption about it.

7. Tile operation
=================

7.1 Runs
--------

A run starts with a RUN start word (section 8) that the top sends to all
tiles. START clears the tuple, the tag table, the wrap count, the iteration
count of ``sts_iteration`` and the forbidden and dropped flags, loads the
generation and run number, loads each thread's LFSR with its ``SEED``, and
starts iteration 0. START does not clear the 35 drain counters, which the
final drain of the previous run has cleared. A RUN start word at the tile
port in cycle c sets ``sts_busy`` from cycle c + 3, and an operation 0 with
zero skew puts its request on ``freq_`` in cycle c + 4. A RUN start word that
reaches a busy tile is not supported: it clears the tag table, and responses
of the earlier run are then dropped only if the generation has changed. The
top never sends one (section 11.1).

A RUN stop word ends the run. The threads issue nothing more, the tile still
takes and processes responses, and it stays busy until no request is
outstanding. The unfinished iteration is neither classified nor counted,
whereas an iteration whose classification is already in flight is counted. A
RUN stop word that reaches an idle tile is ignored.

A RUN stop word at the tile port in cycle c ends the run at the end of cycle
c + 2. The last grant can come in cycle c + 2, and an iteration whose last
response is at the tile port by cycle c + 1 is still classified and counted.

A run with a non-zero ``ITER_LIMIT`` ends after the tile has classified that
many iterations. In release 1.1 a run also ends at its first forbidden tuple
when ``MODE[0]`` is 1 (section 11.4). After STOP or the limit the LFSRs hold
their state.

7.2 Threads and issue
---------------------

Each of the four threads runs the operations 0 to ``LENGTH`` - 1 of its
program in order, once per iteration. At the start of an iteration the first
operation of each thread becomes current. When an operation becomes
current, its 7-bit skew counter is loaded with ``bias + (lfsr[5:0] &
skew_mask)``, where bias is the thread's 4-bit field of ``BIAS``, skew_mask
comes from the program word and lfsr is the thread's LFSR in that cycle. The
counter counts down by one per cycle, and the operation is eligible in the
cycle in which it is 0. With a skew of 0 it is eligible in the cycle in which
it becomes current. Operation 0 of iteration 0 becomes current in the cycle
after START loads the LFSR, so its skew uses the bits of ``SEED``.

The LFSR of each thread is a 16-bit Fibonacci register with the polynomial
x^16 + x^14 + x^13 + x^11 + 1. It shifts once per cycle while the tile runs,
as ``lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]}``, and
START loads it with ``SEED``, where a seed of 0 is taken as 1.

An eligible load or store requests the arbiter. The arbiter grants one
thread per cycle, in round-robin order starting after the last thread
granted, and thread 0 has the first turn after reset and after every START. A grant loads the
request register when it is empty or transfers in the same cycle. An
operation that is eligible and granted in cycle t is in the request register
at the end of cycle t, so ``freq_valid`` is 1 in cycle t + 1. The next
operation of that thread becomes current in cycle t + 1. Each eligible
thread that is not granted in a cycle, because another thread won or the
register was full, counts one slip (drain index 34).

A fence (program kind 2 or 3) issues nothing. After its skew it completes in
the first cycle in which its thread has no request outstanding, and the next
operation becomes current in the following cycle. A fence holds only its own
thread.

7.3 Classification
------------------

An iteration ends when every thread has retired its last operation, no
request is outstanding and the bin counter has been written. The
classification of an iteration whose last response is at the tile port in
cycle t runs as follows.

=====  ===========================================================
cycle  step
=====  ===========================================================
t      response in the input register
t + 1  tuple byte written, tag cleared
t + 2  CAM compare, match vector registered
t + 3  lowest matching entry selected, or bin 31 when none matches
t + 4  bin counter incremented
t + 5  first operations of the next iteration current
=====  ===========================================================

An iteration in which no thread issues a load or store is classified with a
tuple of 0 as soon as every thread has retired its last operation.

The tuple has 64 bits. Byte k holds the observed value of the load whose
program word names tuple byte k, and all bytes are 0 at the start of an
iteration. Bytes that no load names stay 0.

The CAM has ``ALLOWED_ENTRIES`` entries, between 16 and 32, so entries 0 to
15 exist at every value.
Entry e matches when it is valid and ``((tuple ^ value) & mask) == 0``, so a
mask bit of 1 compares that tuple bit. The tuple counts in the bin of the
lowest matching entry. A tuple that no valid entry matches is forbidden. It
counts in bin 31 and sets ``sts_forbidden``, which stays set until the next
START. A tuple that matches an entry whose bin is 31 counts there without
setting the flag.

A response is dropped when its tag is not outstanding or its generation is
not the current one. The tile takes it, counts it (drain index 33), sets
``sts_dropped`` until the next START, and changes nothing else.

``sts_busy`` is 1 while a run is active, while any request is outstanding
and while a classification is in flight. It falls to 0 two cycles after the
last counter write of a run. ``sts_iteration`` holds the low 16
bits of the number of iterations classified since START.

8. Tile configuration space
===========================

The top writes the tile's configuration as 32-bit words on the ``cfg_``
port. Tile k takes a word when ``cfg_valid`` is 1 and either ``cfg_all`` is
1 or ``cfg_tile`` equals its ``tile_id``. The word addresses are listed
below. Other addresses are ignored, and no register can be read back. In
every word, bits outside the listed fields are ignored.
Release 1.0 ignores ``cfg_addr`` 0x04D. Release 1.1 writes ``MODE`` there
(section 11.4).

=======================  ==============  ================================================================  =======
cfg_addr                 name            fields                                                            reset
=======================  ==============  ================================================================  =======
0x000 + 16 thread + op   ``PROG``        program word, table below                                         0
0x040 + thread           ``LENGTH``      [4:0] operations per iteration, 0 to 16, larger values act as 16  0
0x044 + thread           ``SEED``        [15:0] LFSR seed, 0 acts as 1                                     0
0x048                    ``BIAS``        [15:0] {bias3, bias2, bias1, bias0}, 4 bits per thread            0
0x049                    ``BASE_LO``     [31:0] base address bits 31 to 0                                  0
0x04A                    ``BASE_HI``     [15:0] base address bits 47 to 32                                 0
0x04B                    ``ITER_LIMIT``  [31:0] iterations per run, 0 runs until STOP                      0
0x04C                    ``RUN``         write only, table below                                           none
0x04D                    ``MODE``        [0] stop on forbidden (release 1.1), write only                   0
0x100 + 8 entry + field  ``CAM``         entry field, table below                                          valid 0
=======================  ==============  ================================================================  =======

A program word has the following fields.

=======  ==========  =========================================
bits     field       meaning
=======  ==========  =========================================
[1:0]    kind        0 load, 1 store, 2 fence, 3 acts as fence
[4:2]    slot        address slot, loads and stores
[7:5]    tuple byte  byte of the tuple that a load fills
[15:8]   value       store value
[21:16]  skew mask   mask on ``lfsr[5:0]`` for the skew
=======  ==========  =========================================

A CAM entry has five fields. Fields 5 to 7 and entries at or above
``ALLOWED_ENTRIES`` are ignored. After ``rst_n`` only the valid bit is
defined.

=====  ======  ====================
field  bits    contents
=====  ======  ====================
0      [31:0]  value bits 31 to 0
1      [31:0]  value bits 63 to 32
2      [31:0]  mask bits 31 to 0
3      [31:0]  mask bits 63 to 32
4      [5:0]   [5] valid, [4:0] bin
=====  ======  ====================

The top alone writes the ``RUN`` word, with the fields below.

=======  ==========  ==================================
bits     field       meaning
=======  ==========  ==================================
[1:0]    command     1 start, 2 stop, 0 and 3 no action
[3:2]    generation  run generation for the tags
[27:16]  run number  high half of the pass number
=======  ==========  ==================================

A configuration word at the ``cfg_`` port in cycle c is in its register at
the end of cycle c + 1. It takes effect at the next use of the register,
word by word (section 13). ``SEED`` is used only at START, and ``BASE_LO``
and ``BASE_HI`` at START and at each wrap of the iteration (section 6.2).

9. Drain
========

9.1 Tile drain port
-------------------

The top reads a tile's counters through the drain port, one index per cycle.
When ``drn_req`` is 1 with ``drn_index`` = i in cycle c, the counter is read
and cleared at the end of cycle c + 1, and ``drn_valid`` is 1 with its value
on ``drn_data`` in cycle c + 2. Requests may come in consecutive cycles. An
increment of the same counter written at the end of cycle c + 1 is kept in
the counter, which then holds 1, and the value read does not include it. An
increment written at the end of cycle c or earlier is included. Indices 35
to 63 are answered with ``drn_valid`` = 1 and 0.

========  ==========================================
index     counter
========  ==========================================
0 to 31   bin counts, 32 bits, saturating
32        iterations classified, 32 bits, saturating
33        dropped responses, 32 bits, saturating
34        slips, 32 bits, saturating
35 to 63  no counter, reads 0
========  ==========================================

9.2 Drains of the top
---------------------

The top drains all tiles at once, indices 0 to 34 in 35 consecutive
cycles. For each bin it sums the eight tiles' counts, saturating at
2^32 - 1, and adds the sum to the histogram count of that bin in the run's
test row, again saturating. The first drain of a run writes the sum instead
of adding it. Indices 32 to 34 go to each tile's ``TILE_ITER``,
``TILE_DROP`` and ``TILE_SLIP`` registers in the same way, so after the
final drain they hold the totals of the run. An AXI reset alone clears
them while the drains go on, so after a run that it met they hold what the
drains after the reset added, and the totals of every later run are exact.
The test row is the ``TEST`` value of the START write.

A run has periodic drains when ``DRAIN_INTERVAL`` is not 0, and always one
final drain after all tiles have gone idle. A drain starts with its first
request at the top, 2 cycles before the request reaches the tiles.
``STATUS`` shows the drain as active from then to its last histogram write,
which follows 44 cycles after the start. The ``TILE_`` registers therefore
hold the totals of the run so far after each drain.

10. AXI4-Lite registers
=======================

10.1 Register map
-----------------

Addresses are byte addresses of 32-bit registers, and bits [1:0] of an
address are ignored. The registers are listed below. RW registers read back
what was written, in the bits given.

=================================  ==================  ======  ===========  ========================================================================================
address                            name                access  reset        fields
=================================  ==================  ======  ===========  ========================================================================================
0x00000                            ``ID``              RO      0x4A4C5445   constant
0x00004                            ``CONTROL``         WO      none         [0] START, [1] STOP, [2] CLEAR
0x00008                            ``STATUS``          RO      0x00000000   table below
0x0000C                            ``TEST``            RW      0            [5:0] histogram row used by START and CLEAR
0x00010                            ``RUN_NUMBER``      RW      0            [11:0] run number used by START
0x00014                            ``DRAIN_INTERVAL``  RW      0            [15:0] cycles between periodic drains, 0 for the final drain only
0x00018                            ``FB_CONTROL``      RW      0            [0] feedback enable
0x0001C                            ``FB_MASK``         RW      0            [31:0] bins that feedback may choose
0x00020                            ``FB_LAST``         RO      0            [8] valid, [4:0] last bin chosen
0x00024                            ``RUN_MODE``        RW      0            [0] stop on forbidden (release 1.1; SLVERR in release 1.0)
0x00080 + 4 bin                    ``FB_BIAS``         RW      0            [15:0] {bias3, bias2, bias1, bias0} for that bin
0x00100 + 16 tile                  ``TILE_ITER``       RO      0            iterations of the tile in the last run
0x00104 + 16 tile                  ``TILE_DROP``       RO      0            responses that the tile dropped since the previous run's final drain, idle time included
0x00108 + 16 tile                  ``TILE_SLIP``       RO      0            slips of the tile in the last run
0x08000 + 128 test + 4 bin         ``HIST``            RO      not defined  32-bit count of that test and bin
0x40000 + 0x4000 sel + 4 cfg_addr  ``CONFIG``          WO      none         one configuration word, sel 0 to 7 for one tile, 8 for all tiles
=================================  ==================  ======  ===========  ========================================================================================

The ``STATUS`` bits are listed below. The bits marked live follow the core
and are 0 while it is in reset.

=======  =============  ==============================================================
bits     name           meaning
=======  =============  ==============================================================
[7:0]    busy           ``sts_busy`` of each tile, live
[8]      running        a run has been started and not all tiles are idle yet, live
[9]      start pending  a START waits to be issued
[10]     drain active   a drain is in progress, live
[11]     clear active   a CLEAR is pending or in progress
[12]     done           the final drain of the last run has finished, cleared by START
[13]     aborted        ``rst_n`` ended the last run, cleared by START
[15:14]  generation     generation of the last START
[23:16]  forbidden      ``sts_forbidden`` of each tile, live
[24]     mbist active   MBIST is running, live
[25]     forbidden      the top sent this run's stop word because of a forbidden flag
         stop           (release 1.1), kept across ``rst_n``, cleared by START
=======  =============  ==============================================================

In the cycles of a START issue a read can show running and busy set while
start pending, done, aborted and the generation still show the state before
it. Software takes done as final only with start pending 0.

10.2 Access rules
-----------------

An access to an unmapped address, a read of a WO register, a write of an RO
register and a ``CONFIG`` write with sel 9 to 15 or with ``cfg_addr`` 0x04C
(the ``RUN`` word) get SLVERR, have no effect and read 0. Release 1.1 maps
``RUN_MODE`` at 0x00024, so reads and writes there get OKAY where release
1.0 gave SLVERR, and a ``CONFIG`` write to ``cfg_addr`` 0x04D writes the
tiles' ``MODE`` where release 1.0's tiles ignored it. ``RUN_MODE`` bits
[31:1] read 0 and ignore writes. A write with ``axi_wstrb`` = 0 to a
writable address is answered with OKAY and changes nothing, whereas the
writes above get SLVERR whatever their strobes. ``axi_awprot`` and
``axi_arprot`` are ignored.

The slave serves one transaction at a time and takes the address and data of
a write in the same cycle. Its ready outputs come from flip-flops and are 1
for one ``aclk`` cycle, from the ``aclk`` edge at which the slave first sees
the valid inputs, so the transfer completes at the next ``aclk`` edge. A
write waits until its address and its data are both valid. When a read and a
write (address and data) are both waiting, the write is served first. A
``HIST`` read waits for its SRAM bank (section 13). A ``CONFIG`` write is
answered once the word has been sent to the tiles.

11. Run control
===============

11.1 START and STOP
-------------------

A write of ``CONTROL`` with bit 0 set records a START, together with the
current ``TEST`` and ``RUN_NUMBER``, and sets start pending. The top issues
the START when all of the following hold: the core is out of reset and the
quiet time has passed, the AXI domain is out of reset, no run is active, all
tiles are idle, no drain, CLEAR or MBIST is active or pending, and no
``HIST`` read is in progress. The quiet time is 1,024 cycles from the cycle
in which the core leaves each reset, power-up included, so the earliest
START is issued 1,029 cycles after the cycle in which ``rst_n`` is sampled
high. On issue, the generation advances by one (modulo 4), the RUN start
word with the new generation and the run number goes to all tiles, start
pending, done and aborted are cleared and the run is active. The
generation is cleared only by ``arst_n``, so the first START after it uses
generation 1. The quiet time alone keeps responses from before a core reset
out of the next run, and the generation is a second guard behind it.

The tiles' busy status reaches the top 6 cycles after a START is issued. For
8 cycles after the issue the top therefore does not take idle tiles as the
end of the run, so ``running`` stays 1 and done stays 0 at least that long,
and a START written meanwhile stays pending.

A write with bit 1 set records a STOP. Run control takes it 4 cycles after
the write's handshake and sends a RUN stop word to all tiles, which reaches
their ``cfg_`` ports 6 cycles after the handshake. The STOP acts on the run
that is active when run control takes it, so a START issued up to 3 cycles
after the handshake is stopped. With no run active at that point the STOP
has no effect. It does not cancel a pending START.

A run ends when all tiles are idle after the START, through ``ITER_LIMIT``
or STOP. The top then makes the final drain and sets done.

11.2 Periodic drains and feedback
---------------------------------

While a run is active and ``DRAIN_INTERVAL`` is not 0, the top drains the
tiles periodically. The first drain request reaches the tiles
``DRAIN_INTERVAL`` + 2 cycles after the RUN start word, and each later one
``DRAIN_INTERVAL`` + 4 cycles after the previous drain has ended, its
feedback pass included. The interval is not counted while a drain or a
feedback pass is in progress, so a periodic drain never falls due during a
feedback pass. A value of 1 gives the shortest gap between drains.

When ``FB_CONTROL[0]`` is 1, each periodic drain is followed by a feedback
pass, which starts after the drain's last histogram write. The top reads the
32 counts of the run's test row and picks the bin with the least count among
the bins set in ``FB_MASK``, the lowest bin on a tie. It sends ``BIAS`` =
``FB_BIAS[bin]`` to all tiles and writes the bin to ``FB_LAST`` with its
valid bit. An empty mask sends nothing and leaves ``FB_LAST`` unchanged.
The final drain has no feedback pass.

11.3 CLEAR and the histogram contents
-------------------------------------

A write with bit 2 set records a CLEAR of the current ``TEST`` row. The top
issues it when no drain, feedback pass or MBIST is active, and then writes 0
to the 32 counts of the row in 4 cycles, before any other access reaches the
histogram. A CLEAR cut short by a core reset is done again after the
reset. When one write sets several bits, the top acts on them in the order
STOP, CLEAR, START.

The histogram contents after each event are given below.

=================  =======================================================================
event              histogram contents
=================  =======================================================================
power-up           not defined
``rst_n`` alone    kept but for an aborted test's row, or not defined if MBIST was running
``arst_n`` alone   kept
``trst_n`` alone   kept, or not defined if MBIST was running
MBIST that passes  0 in every count
=================  =======================================================================

Software clears the rows that it reads before their first run, or reads only
rows that a run has written since.

11.4 Forbidden stop (release 1.1)
---------------------------------

Release 1.1 can end a run at its first forbidden outcome, so that the
histogram, the tile counters and the LFSR states describe the iteration
that failed. Two bits control it, and software normally sets both.

==========================  ================================  ====================================================================
bit                         reset                             function
==========================  ================================  ====================================================================
tile ``MODE[0]``            0 after ``rst_n``                 the tile's first forbidden tuple of a run ends the tile's run
``RUN_MODE[0]`` at the top  0 after ``arst_n``                the top sends the RUN stop word to all tiles at the first forbidden
                                                              flag of the run
==========================  ================================  ====================================================================

With ``MODE[0]`` = 1 a tile ends its run in the cycle c in which it counts
its first forbidden tuple in bin 31, as a RUN stop word would. It starts no
further iteration, so the failing iteration is its last counted one,
``TILE_ITER`` includes it, and its bin 31 count is 1 when no allowed entry
has bin 31. The tile is idle (``sts_busy`` = 0) from cycle c + 2. Its
``sts_forbidden`` is 1 from cycle c + 1 until the next START reaches it, as
in release 1.0.

With ``RUN_MODE[0]`` = 1 the top watches the eight ``sts_forbidden`` flags
while a run is active. It ignores them for the first 8 cycles after it
issues the START, by which time the START's clear has come back from every
tile, and then sends one RUN stop word (``cfg_data[1:0]`` = 2, the word of a
STOP write) the first time that any flag is 1. The flag passes the tile's
attach stage and one register in the top, so the stop word is at every
tile's ``cfg_`` port in cycle c + 5, where c is the failing tile's counter
write. Each tile then ends its run as for a STOP write (section 7.1). The
top sets ``STATUS`` bit 25 at the same time, and it is 1 from cycle c + 6
on. Bit 25 is cleared when the next START is issued and by
``arst_n``, and keeps its value across ``rst_n`` alone.

The stop word uses the run word's place on the configuration path, which
comes before feedback's ``BIAS`` word and a ``CONFIG`` word, so either of
those is sent one cycle later. A STOP write and a forbidden stop that reach
run control in the same cycle send one stop word. Otherwise each sends its
own, and the second has no effect on tiles that have stopped. A START is
issued only when no run is active, so it never meets a forbidden stop.

With both bits at 0 the block behaves as release 1.0, except for the two
addresses of section 10.2.

12. TAP user data register and MBIST
====================================

12.1 User data register
-----------------------

The user data register is 8 bits long. Of the update register behind it
only bit 0 has a function, and only that bit is kept. Both change at rising
edges of ``tck`` while ``tap_sel`` is 1 and hold otherwise. ``tap_capture``
loads the data register with the word below, ``tap_shift`` shifts it by one bit toward bit 0 with ``tap_tdi`` entering
bit 7, and ``tap_update`` copies bit 0 to the update register. ``tap_tdo`` is
bit 0 of the data register at all times. ``trst_n`` clears both registers
asynchronously.

=====  ============================================  ===============
bit    capture value                                 update register
=====  ============================================  ===============
[7:4]  fail flag of SRAM 3 to 0, 0 unless done is 1  no function
[3:2]  0                                             no function
[1]    MBIST running                                 no function
[0]    MBIST done                                    MBIST request
=====  ============================================  ===============

The running and done bits pass through a two-stage synchronizer into the
``tck`` domain, so the capture shows them 2 ``tck`` cycles late. The two
bits never change in the same ``clk`` cycle. When MBIST ends, done is set
one cycle before running is cleared, and a grant sets running one cycle
before done is cleared, so a capture that takes both at 1 shows done. The
fail bits of an MBIST are set one ``clk`` cycle before its done. They are
taken into the ``tck`` domain at the edge on which the synchronized done
rises and held there while it is 1, so a capture that shows done shows the
fail bits of the MBIST that set that done.

An MBIST request, a core reset or a TAP reset clears done. The captures at
the first two rising edges of ``tck`` after that ``clk`` cycle can still show
the old done with its old fail bits, and every later capture shows done 0
with fail bits 0. After an Update-DR at edge U that requests MBIST, a
capture at U + 2 shows the old done and fail bits, and any capture from
U + 3 on shows done 0. Between the request and the grant a capture shows
neither running nor done. A TAP reset clears the synchronizer and the held
fail bits at once. While ``tck`` is stopped the synchronizer keeps its
value, so the first capture after ``tck`` restarts can show the old done
with its old fail bits.

12.2 MBIST
----------

A rising edge of update register bit 0, synchronized into ``clk``, requests
MBIST. The request waits while a run is active or a drain or CLEAR is
pending or in progress, and MBIST then starts before any pending START. A
bit held at 1 across a core reset does not request MBIST again. Writing 0
and then 1 requests another run.

MBIST runs March C- on the four SRAMs in parallel with all-zero and all-one
words, 10 accesses per word over 256 words. Done is set 2,564 cycles after
MBIST starts (about 2.42 us, or about 61 ``tck`` cycles). SRAM k holds the
bins with ``bin[2:1]`` = k, and each SRAM has its own fail flag. Done stays until the next MBIST request or
a core or TAP reset, and the capture shows the fail flags only with done.
Running ends one ``clk`` cycle after done is set. MBIST leaves 0 in all words.
While MBIST runs, CLEAR, feedback, ``HIST`` reads and START wait.

13. Requests that meet
======================

The outcome of each case in which requests can meet on one address or
resource is given below.

+------------------------------+------------------------------------------------------------+
| case                         | outcome                                                    |
+==============================+============================================================+
| Responses of one tile in     | Each is taken in its own cycle and fills its own tuple     |
| another order than their     | byte. The order is free.                                   |
| requests                     |                                                            |
+------------------------------+------------------------------------------------------------+
| Response whose tag is not    | Taken, dropped and counted (index 33). ``sts_dropped`` is  |
| outstanding, or whose        | set.                                                       |
| generation is not current,   |                                                            |
| or that arrives while the    |                                                            |
| tile is idle                 |                                                            |
+------------------------------+------------------------------------------------------------+
| A second response to one     | A fault of the fabric. The outcome is not defined.         |
| request                      |                                                            |
+------------------------------+------------------------------------------------------------+
| Fence against earlier        | The fence waits for all responses of its thread. Other     |
| requests of its thread       | threads are not held.                                      |
+------------------------------+------------------------------------------------------------+
| Drain of a bin against an    | An increment written in the cycle of the read-and-clear    |
| increment of the same bin    | stays in the counter for the next drain. An earlier one is |
|                              | drained.                                                   |
+------------------------------+------------------------------------------------------------+
| Two CAM entries matching one | The lowest entry number wins.                              |
| tuple                        |                                                            |
+------------------------------+------------------------------------------------------------+
| Two loads of one iteration   | The byte holds the value of the response taken later, and  |
| naming one tuple byte        | since the fabric order is free, so is the outcome.         |
|                              | Programs name each byte once.                              |
+------------------------------+------------------------------------------------------------+
| Histogram: operations        | One operation uses the SRAMs at a time, in the order       |
| waiting together             | CLEAR, drain with its feedback pass, MBIST, ``HIST`` read. |
|                              | An operation in progress finishes first.                   |
+------------------------------+------------------------------------------------------------+
| Histogram: MBIST against     | MBIST waits until no run, drain or CLEAR is active or      |
| other accesses               | pending, and then all other accesses wait until MBIST is   |
|                              | done.                                                      |
+------------------------------+------------------------------------------------------------+
| Histogram: CLEAR against     | CLEAR waits until no drain or feedback pass is active and  |
| drain, feedback and AXI      | then finishes before any of them. A ``HIST`` read waits    |
| reads                        | while a CLEAR is pending or active, so it returns 0 for a  |
|                              | cleared row.                                               |
+------------------------------+------------------------------------------------------------+
| Histogram: drain and         | A read returns a count either before or after a drain's    |
| feedback pass against a      | update of that word, never a partial sum.                  |
| ``HIST`` read                |                                                            |
+------------------------------+------------------------------------------------------------+
| Periodic drain against a     | The drain interval is counted from the end of the pass, so |
| feedback pass                | a drain never falls due during one.                        |
+------------------------------+------------------------------------------------------------+
| AXI read and write waiting   | The write is served first. Transactions complete in the    |
| together                     | order served, so a read after a write returns the written  |
|                              | value.                                                     |
+------------------------------+------------------------------------------------------------+
| ``CONFIG`` write during a    | Forwarded at once. Each 32-bit word takes effect at the    |
| run                          | next use of its register, so a change that spans several   |
|                              | words (a CAM entry, the base, a program) can meet an       |
|                              | operation or a classification half old and half new.       |
+------------------------------+------------------------------------------------------------+
| Two ``CONFIG`` writes        | Reach the tiles in the order served.                       |
+------------------------------+------------------------------------------------------------+
| ``cfg_all`` and ``cfg_tile`` | ``cfg_all`` = 1 sends the word to all tiles.               |
| in one word                  |                                                            |
+------------------------------+------------------------------------------------------------+
| START while a run, drain,    | Held as pending and issued when the conditions of section  |
| CLEAR or MBIST is active,    | 11.1 hold. A second START while one is pending has no      |
| within the quiet time, or    | further effect, and the first keeps its ``TEST`` and       |
| while a START is pending     | ``RUN_NUMBER``.                                            |
+------------------------------+------------------------------------------------------------+
| START written within 8       | Stays pending. The run that was issued is not taken as     |
| cycles after a START was     | ended before the tiles' busy status has arrived.           |
| issued                       |                                                            |
+------------------------------+------------------------------------------------------------+
| STOP during a periodic drain | The tiles stop issuing at once and the drain completes.    |
|                              | The final drain follows when all tiles are idle.           |
+------------------------------+------------------------------------------------------------+
| STOP with no run active, or  | No effect if no run is active when run control takes the   |
| during the final drain       | STOP, 4 cycles after its handshake. A START issued before  |
|                              | then is stopped, and one still pending stays pending       |
|                              | (section 11.1).                                            |
+------------------------------+------------------------------------------------------------+
| START, STOP and CLEAR in one | STOP, then CLEAR, then START.                              |
| write                        |                                                            |
+------------------------------+------------------------------------------------------------+
| A second CLEAR while one is  | No further effect. The first keeps its ``TEST``.           |
| pending                      |                                                            |
+------------------------------+------------------------------------------------------------+
| MBIST request against a      | A START pending when MBIST is requested, or requested      |
| START                        | during MBIST, waits for MBIST to finish.                   |
+------------------------------+------------------------------------------------------------+
| AXI access that needs the    | Waits until the core is out of reset and then completes. A |
| core during ``rst_n``        | ``HIST`` read returns the kept count.                      |
+------------------------------+------------------------------------------------------------+
| Forbidden stop during a      | As for STOP: the tiles stop issuing, the drain or the      |
| periodic drain or a feedback | feedback pass completes, and a ``BIAS`` word waiting in    |
| pass (release 1.1)           | the same cycle is sent one cycle after the stop word.      |
|                              | The final drain follows when all tiles are idle.           |
+------------------------------+------------------------------------------------------------+
| Forbidden flag during the    | No effect. The run has ended, so no stop word is sent and  |
| final drain or with no run   | bit 25 stays as it is.                                     |
| active (release 1.1)         |                                                            |
+------------------------------+------------------------------------------------------------+
| Forbidden flag in the cycle  | The run is still active in the top, so the stop word is    |
| in which the last tile goes  | sent to the idle tiles, which ignore it, and bit 25 is     |
| idle (release 1.1)           | set.                                                       |
+------------------------------+------------------------------------------------------------+
| Forbidden iteration that is  | The tile ends its run either way, and with ``RUN_MODE[0]`` |
| also the tile's last by      | = 1 the stop word is still sent and bit 25 set.            |
| ``ITER_LIMIT`` (release 1.1) | ``TILE_ITER`` equals ``ITER_LIMIT``.                       |
+------------------------------+------------------------------------------------------------+
| Forbidden stop and STOP      | In the same cycle at run control, one stop word.           |
| write (release 1.1)          | Otherwise two, and the second has no effect.               |
+------------------------------+------------------------------------------------------------+
| START right after a run that | The flags of the last run are ignored for 8 cycles after   |
| ended with forbidden flags   | the START is issued, so the new run is not stopped by      |
| set (release 1.1)            | them.                                                      |
+------------------------------+------------------------------------------------------------+
| ``rst_n`` alone with a       | The tiles and run control are reset, ``MODE`` returns to   |
| forbidden stop enabled       | 0 and no stop word is sent. ``RUN_MODE`` and bit 25 keep   |
| (release 1.1)                | their values.                                              |
+------------------------------+------------------------------------------------------------+
| ``arst_n`` alone with a      | ``RUN_MODE`` and bit 25 return to 0, and the run goes on   |
| forbidden stop enabled       | without the top's forbidden stop. The tiles' ``MODE``      |
| (release 1.1)                | keeps its value.                                           |
+------------------------------+------------------------------------------------------------+
| ``trst_n`` alone (release    | No effect on the forbidden stop.                           |
| 1.1)                         |                                                            |
+------------------------------+------------------------------------------------------------+

14. Integration rules
=====================

The block relies on the following rules, which the chip and the software
must keep.

* The fabric answers each request within the limit of section 6.3.
* Software gives each run a run number that no earlier run has used on the
  same memory window since the window was last initialized, so that no
  location holds the new pass number before the run writes it.
* The AXI master runs on ``clk`` with ``aclk_phase`` as its clock enable.
* ``clk`` runs while ``rst_n`` or ``arst_n`` is asserted, and each reset
  meets its minimum length.
* Software changes programs, CAM entries, base addresses and limits only
  between runs.

