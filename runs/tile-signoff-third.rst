Third whole sign-off of the tile
================================

The routed tile of the hold-margin run (``7_final.def`` and ``jlte_tile.gds``
of the same build, unchanged since) went through one whole sign-off run on
8 cores, which took 13 minutes. The top's levels check needs this run on the
GDS that the top merges, and the tile's power figure for the top's drop.

::

   SIGNOFF FAIL jlte_tile (not signed off): 23 passed; failed: bench, coverage,
   mutants; open: gatesim; not applicable: frozen, macros, antenna, rebuilt,
   levels, goals, faults

Layout and timing
-----------------

Every check of the layout and of timing passed, with the figures of the
second run, since the layout is the same:

.. table:: Tile sign-off figures

   ========================  =======================================
   Figure                    Value
   ========================  =======================================
   Setup / hold slack        +50.9 ps (SS) / +8.7 ps (FF)
   Power, virus, SS          2.67 mW (clock 1.42 mW)
   Static drop VDD / VSS     0.22% / 0.28% (limit 0.5%), 156 feeds
   Worst drop                1.74 mV at ``clkbuf_leaf_29_clk`` (12.2, 17.8)
   Router markers            0
   DRC, LVS                  pass (deck on 36 of 78 windows)
   Cells placed, cell area   22,807, 4,453.0 um2
   ========================  =======================================

The record check passed, since every figure lies within 2% of the figures
file, so no new record was written.

Failures
--------

One testbench run fails, and the checks that replay the testbench stop at
it:

::

   FAIL  bench        13 of 14 items passed
         fail run/test=mbist: BENCH FAIL, after: ERROR 17632000: TAP register captures 01 after trst_n
   ERROR coverage     run test=mbist of tb_jlte does not pass
   ERROR mutants      run with no mutant on, run test=mbist of tb_jlte does not pass on the RTL
   OPEN  gatesim      20 of 22 items passed
         fail synth/test=mbist: fails from seed1, seed2, seed3, ones
         fail final/test=mbist: fails from seed1, seed2, seed3, ones

The run ``test=mbist`` finds the TAP user register capturing 01 after
``trst_n`` on the RTL and on both netlists alike, so the cause lies in the
RTL or the testbench, not in the layout. The earlier gate-level misses (the
fabric model's check before reset, and ``reset_axi``) no longer occur.

The top's whole run, started a few minutes later on the same RTL, passed
every testbench run, ``test=mbist`` included. The tile's four function
checks were then run alone, with the testbench revision of 20 minutes after
the whole run, and passed; they failed only on the pending rows written for
the whole run's misses, which were then removed:

::

   bench      14 of 14 items pass, all 11 runs, test=mbist included
   coverage   lines 100 % (332 of 332), branches 99.219 % (127 of 128)
   mutants    all 90 % (27 of 30, at least 85), control 100 % (20 of 20)
   gatesim    22 of 22 items pass, on the synthesized and the final netlist

The misses of the whole run therefore came from the testbench revision of
its hour. The whole run still says FAIL, which the top's levels check
reads, so it is to be repeated on the same GDS.
