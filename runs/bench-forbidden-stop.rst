The forbidden_stop run on release 1.0 and on the patched RTL
=============================================================

.. note::

   Correction: the separate ``+test=forbidden_stop`` run of this record made
   thirteen runs, one more than the sign-off command's rules and the
   architecture plan allow. Its cases now run in ``+test=classify`` of the
   patch set's bench (run ``bench-twelve-runs``, Jonkoping-LTE
   specification, section 12.7). This record stays as it was written.

Release 1.1 adds the run ``+test=forbidden_stop`` to the testbench, in the
patch ``eco/stop_on_forbidden/tb.patch``. It follows the interface
specification, section 11.4, and its rows of requests that meet. Every
thread loads two tuple bytes with zero skew, so the eight tiles run in step
and the cycle of the failing tile's bin 31 write, and of the stop word that
follows it, is known from the fabric ports. The failing tile alone has no
catch-all CAM entry, so only it classifies into bin 31.

The cases of the run are listed below.

======================================  ==================================================================
case                                    checked
======================================  ==================================================================
registers after reset                   ``RUN_MODE`` 0, OKAY, bit 0 alone read back, ``STATUS`` bit 25 0
both bits 0                             release 1.0 behaviour, bin 31 counts every forbidden tuple
START with the last run's flags         no stop in the new run, bit 25 0, nor when ``RUN_MODE`` is set
                                        between runs
both bits 1, drains and feedback        failing tile ends at its bin 31 write, the others' last grant in
                                        c + 7, ``TILE_ITER``, bin 31 = 1, bit 25, a ``CONFIG`` write
                                        answered within the stopped run
STOP write alone                        bit 25 stays 0, and the STOP path's length
STOP write meeting the forbidden stop   in the same cycle at the tiles (one of two latencies) and one
                                        cycle earlier, with the same outcome
forbidden iteration also the last       ``TILE_ITER`` = ``ITER_LIMIT``, bit 25 set
CAM word against a compare              entry 17, each field, in x + 1 (old word) and x + 2 (new word)
``rst_n`` alone                         bit 25 and ``RUN_MODE`` kept, ``MODE`` back to 0, so the failing
                                        tile goes on until the stop word (``RUN_MODE`` without ``MODE``)
``arst_n`` alone                        ``RUN_MODE`` and bit 25 to 0 between runs and in a run, where
                                        the failing tile ends alone (``MODE`` without ``RUN_MODE``)
======================================  ==================================================================

1. Release 1.0
--------------

The patched testbench was run on the release 1.0 RTL with::

   make sim-eco-on-release

The run fails at its first access to ``RUN_MODE``, which release 1.0 does
not map, and again at each case that needs the stop. With the testbench of
commit aa11c17 it ended with 75 errors, among them::

   ERROR 42000: read 00024: response 10, expected 00
   ERROR 76000: RUN_MODE after writing all ones: read 00024 gives 00000000, expected 00000001
   ERROR 5940000: CAM word: calibration left the CONFIG path delay between -1000000 and 1000000 cycles
   ERROR 11361000: both bits 1: tile 5 issued 64 requests of iteration 7 after its forbidden iteration 3
   ERROR 11451000: both bits 1: bin 31 counts 5, expected 1

2. Patched RTL
--------------

On the patched copy (``make eco-src``) the run passes in 22,972 cycles, in
Verilator and in the four-state simulator. The calibrations of the run
report a ``CONFIG`` path of 9 cycles and a STOP path of 10 cycles from the
AXI edge to the tiles' ``cfg_`` ports.

Of the twelve release 1.0 runs, only the classify run probes an address
that release 1.1 maps. Its sweep of ignored configuration addresses began
at 0x04D, which now writes ``MODE``, and a random bit 0 of 1 ended the tiles'
runs at their first forbidden tuple. With ``+seed=2`` and ``+seed=3`` the
release 1.0 testbench fails the classify run on the patched RTL::

   ERROR 25579000: TILE_ITER[0] = 1, expected 128

The sweep now starts at 0x04E. No run probed AXI 0x00024, which the new run
checks. Classify passes with seeds 2 and 3, and all thirteen runs pass on
the patched RTL, as ``make sim-eco`` gives below.

.. table:: Runs of ``make sim-eco``, Verilator, one after the other

   ==============  =======  ========
   run             verdict  wall
   ==============  =======  ========
   classify        pass     6.12 s
   throughput      pass     0.54 s
   virus           pass     1.13 s
   ordering        pass     1.40 s
   histogram       pass     2.26 s
   stale           pass     1.39 s
   reset_core      pass     3.91 s
   reset_axi       pass     0.80 s
   reset_all       pass     7.27 s
   mbist           pass     3.50 s
   mbist_fail      pass     1.21 s
   program         pass     3.26 s
   forbidden_stop  pass     4.11 s
   total                    36.99 s
   ==============  =======  ========

All thirteen runs also pass in the four-state simulator
(``make sim-eco-4state-all``). The sign-off command's bench check passes
at both levels with the thirteen runs, which took 23.0 s (top) and 25.7 s
(tile) of processor time there (run ``mutants-stop``).

3. Stop cycle at the ports
--------------------------

The specification gives the stop word's cycle at the tiles' ``cfg_`` ports,
inside the top. The testbench does not reach inside the design, which the
sign-off command's design check forbids, and whose mutant check of the top
flattens the tiles. It therefore checks the stop at the fabric ports. The
failing tile's counter write is 6 cycles after the fabric takes the
iteration's last response, and a stop word in cycle s is in its register at
the end of s + 1 and ends the tiles' runs at the end of s + 2. The other
tiles, which grant in every cycle at that time, must grant last in c + 7
and show it on the fabric port 3 cycles later. Section 7.1 of the
interface specification gives the cycles of a START word but not those of
a stop word, so the 2 cycles from the stop word to the last grant are the
testbench's reading of section 8. One stop word and two stop words 1 cycle
apart look the same at the ports, so the case of a STOP write in the same
cycle checks the outcome, not the number of words.

The CAM case first measures the ``CONFIG`` path from the AXI edge to the
tiles with the valid bit of entry 0, then aims each field of entry 17 at a
compare in x + 1 and one in x + 2. A copy of the RTL whose field 3 of
entry 17 loads on the falling edge failed the run, in all tiles::

   ERROR 6542000: CAM entry 17 field 3 at the cfg_ port in cycle 6761: iteration 2 saw it first, expected 3, which compares in cycle 6783

and in tile 2 alone::

   ERROR 6512000: CAM entry 17 field 3 written at edge 6752: tile 2 stopped after 3 iterations, tile 0 after 4
