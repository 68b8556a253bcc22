Four mends of the top's RTL at resets and MBIST
===============================================

Four defects of the top's RTL were found after the clean build of release
2.1 (run ``clean-signoff-2.1``), each at a reset or at the MBIST status
crossing. Each has an extended check that fails on the earlier RTL and
passes on the mended RTL. None of them touches the tile. The runs below are RTL simulations, the testbench runs
in Verilator and the four-state reset simulation in the four-state
simulator. The bench's messages are quoted without their times.

The results are summarized below.

.. table:: Extended checks on the earlier and the mended RTL

   ==========================================  ===========================================  ===========================================
   check                                       earlier RTL                                  mended RTL
   ==========================================  ===========================================  ===========================================
   ``+test=reset_axi``                         BENCH FAIL, 54 errors                        BENCH PASS
   four-state reset simulation, 13 starts      4 fail with 16 errors each (``directed``,    all 13 pass
                                               ``directed-1``, ``random-159``,
                                               ``random-200``)
   four-state reset, 300 random starts         2 fail                                       none fails
   ``+test=reset_core``                        BENCH FAIL                                   BENCH PASS
   ``+test=mbist_fail``                        BENCH FAIL, two captures read 01             BENCH PASS, both captures read 41, seeds 1
                                                                                            to 8
   ==========================================  ===========================================  ===========================================

1. Tile totals after an AXI reset
---------------------------------

The three tile totals (``TILE_ITER``, ``TILE_DROP`` and ``TILE_SLIP``) are
kept in a ring that turns once for each of the drain beats of indices 32
to 34, and the counter ``turns`` in ``jlte_histogram`` holds its position.
The AXI reset alone cleared ``turns``, but a drain in progress goes on
through an AXI reset and kept turning the ring. An AXI reset that ended
between the beats of indices 32 and 34 left the ring out of step, and
every later run read its totals from the wrong slots.

``turns`` is now cleared only while both resets are asserted, when no beat
can follow. A core reset alone still turns the ring back to its home
position, as before.

A first test swept an AXI reset from START + 504 to START + 527 and
compared tile 0's totals with the drain beats that it watched at the
tile's drain port inside the design. The sign-off command's design check
refused that bench, since a bench may not reach inside the design (CI
failed on it), so the test now reads the ports alone and the sweep is cut
to the four cases around the misaligning window. The ``reset_axi`` run
sweeps an AXI reset from START + 512 to START + 515 across a periodic
drain of a message-passing run (``ITER_LIMIT`` 57, ``DRAIN_INTERVAL`` 8,
fabric latency 6). After each, tile 0's ``TILE_DROP`` must read 0, since
the fabric drops nothing, ``TILE_ITER`` and ``TILE_SLIP`` at most the
run's figures, and a later run must read exact totals on every tile. On
the earlier ring position::

   ERROR 11325000: TILE_DROP[0] = 30 after the AXI reset, expected 0
   ERROR 11325000: TILE_ITER[0] = 96 after the AXI reset, more than the run's 57
   ERROR 13118000: TILE_ITER[0] = 171, expected 57
   ERROR 13132000: TILE_DROP[0] = 57, expected 0
   54 errors
   BENCH FAIL

On the mended RTL::

   NOTE  11325000: tile 0 totals after the AXI reset at START + 513: 30 0 96
   NOTE  16166000: tile 0 totals after the AXI reset at START + 514: 30 0 96
   BENCH PASS

The other registers that the AXI reset clears while core logic writes them
were read for the same fault: ``FB_LAST``, the pending START and the
generation, done, the live and aborted run flags, the pending and taken
CLEAR, the command handshakes, and release 1.1's ``STATUS`` bit 25. None of
them is left out of step. A final drain that ends inside the AXI reset does
not set done, as the interface specification, section 3, already states.

One weakness was found and left as it is. A feedback pass that has started
goes on through an AXI reset, sends a ``BIAS`` word of the cleared
``FB_BIAS`` (0) and may write ``FB_LAST`` after the release, against a
strict reading of "without periodic drains or feedback from the reset on"
in the interface specification, section 3.

Two windows were not tested: the second one of the totals
(START + 566 and 567), and the final drain's, 26 to 28 cycles after the
last tile goes idle. Each Verilator build of the bench took up to 20
minutes on the build machine.

2. AXI outputs after power-up
-----------------------------

The divider's hold of ``aclk`` depended only on the two reset synchronizers
and the hold's history. These can power up looking like a reset that has
already run for 4 cycles, so ``aclk`` could stop before any edge had reset
the AXI flip-flops. The five handshake outputs (``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``) then
kept their power-up values through the release. About 1 power-up state in
100 stopped ``aclk`` early, and about 1 in 1,000 showed such a value to
the master.

The divider now stops ``aclk`` only once the five outputs also read 0, and
it sets its low phase in the cycle after the hold request ends, as the end
of the hold does. The second change does nothing in silicon after a normal
reset, but it makes ``aclk`` known in four-state simulation from an unknown
start.

The four-state reset check now requires the five outputs known and 0 at
every ``aclk`` edge from the eighth cycle of the reset until ready may
rise, and a write of ``TEST`` presented in the first cycle after the
release must complete. It runs from an unknown start, where only "no
output is 1" can be required, from a directed start (synchronizers 0,
history 1111, divider held, ``axi_awready``, ``axi_bvalid`` and
``axi_rvalid`` forced to 1 at time 0), from the same directed start on a
random start (seed 1), and from ten random starts (seeds 1 to 8, 159 and
200). On the earlier RTL the two directed starts and seeds 159 and 200
failed, each with 16 errors::

   ERROR ...: cycle 20 (release 18): aclk_phase 0 awready 1 wready 0 arready 0 bvalid 1 rvalid 1
   ERROR ...: the write presented after the release did not complete
   RESET X CHECK FAIL (16 errors)

On the mended RTL all 13 end in ``RESET X CHECK PASS``. A sweep of 300
random starts failed 2 on the earlier RTL and none on the mended RTL.

The random starts run in the simulator's two-state trial mode. For a few
cycles of the power-up reset ``aclk`` can have edges while ``aclk_phase``
is 0. The phase setting acts in silicon only at such a power-up, so a
mutant there could survive.

3. ``fab_req_valid`` in the first cycle of a core reset
-------------------------------------------------------

The request skid buffer of the fabric port stage was cleared by the
channel's tap of the core reset pipeline, one cycle after
``fab_rsp_ready``, which is loaded from the stage before. With a request in
the buffer, ``fab_req_valid`` was therefore still 1 in cycle c + 5, the
first cycle of the core reset. The request stage is now cleared from the
stage before the tap (``rst_next_n``), as ``fab_rsp_ready`` is. It leaves
reset one cycle before the attach stage, whose valid output is still 0 in
that cycle.

The ``reset_core`` run now checks all eight channels cycle by cycle across
every core reset: ``fab_req_valid`` and ``fab_rsp_ready`` at 0 from c + 5
to r + 4, and ``fab_rsp_ready`` at 1 in c + 1 to c + 4 and in r + 5. It
also cuts full-rate traffic with three core resets (16 operations, loads
at even and stores at odd indices, zero skew, fabric latency 2). On the
earlier RTL::

   ERROR ...: fab_req_valid ff in cycle c + 5 of a core reset
   BENCH FAIL

On the mended RTL the run ends in ``BENCH PASS``.

One of the three full-rate resets, 59 cycles into the run, met no live
request, so only two of them cut a request in flight. A request that the
fabric takes in cycle c + 4 still gets a response, which the reset tile
drops and counts, as the interface specification allows.

4. MBIST status capture
-----------------------

The MBIST controller cleared done and the fail flags in the same ``clk``
cycle, while the TAP side masked the fail bits with its synchronized done,
which still read 1 for up to two ``tck`` edges. A capture after a retest
request or after a core reset could then show done with every SRAM passed
(01 where 41 was due). Running and done could also change in the same
cycle.

The fail flags now change only when an MBIST ends, one cycle before done.
The TAP side loads them into ``fail_held`` only while its synchronized done
is 0 and holds them while it reads 1. Running and done never change in the
same ``clk`` cycle: done rises one cycle before running falls, and a grant
sets running one cycle before done falls. The crossing's reason was
corrected in the constraints, the sign-off crossing entries of the five
tops, design review case R8 and the specification's crossing table.

The ``mbist_fail`` run now adds a retest whose capture comes at the
shortest Update-DR to Capture-DR path (U + 2), and a capture at once after
a core reset. On the earlier RTL both captures failed::

   ERROR ...: capture right after a retest request: TAP register 01, expected done with fail bits 0100
   ERROR ...: first capture after a core reset: TAP register 01, expected done with fail bits 0100
   BENCH FAIL

On the mended RTL, with seeds 1 to 8::

   NOTE  ...: capture right after the retest request, TAP register 41
   NOTE  ...: first capture after a core reset, TAP register 41
   BENCH PASS

The internal fail flags have no reset and are undefined until the first
MBIST ends, which the capture masks. A core reset in the one cycle with
running and done both 1 can give one capture with running 1 and done 0.
If ``tck`` stops between the synchronizer's stages while a queued second
MBIST runs, the capture after ``tck`` restarts can show the newer flags.
The order of running and done lasts one ``clk`` cycle and is not tested
directly, so mutants there may survive.

5. Not run
----------

No layout, netlist simulation or sign-off run has been made with these
mends. They come with the next whole build, which lays out every release
again from the mended sources. Release 1.1's RTL, testbench and reset
check patches were refreshed so that they apply to the mended sources,
with the same changes as before.
