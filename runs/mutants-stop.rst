Mutants and coverage of release 1.1
===================================

.. note::

   Correction: release 1.1's testbench now has twelve runs, the forbidden
   stop's cases inside the classify run. Its mutant and coverage figures,
   equal to those below, are in run ``bench-twelve-runs``. This record stays
   as it was written.

The testbench of release 1.1 (thirteen runs, ``eco/stop_on_forbidden/tb.patch``)
was judged on the patched RTL of both levels with::

   signoff run signoff/jlte_tile_stop.toml --only bench,coverage,mutants --out build/signoff/tile_stop.bench
   signoff run signoff/jlte_top_stop.toml --only bench,coverage,mutants --out build/signoff/top_stop.bench

each with 3 or 4 jobs, one level after the other, and again with the
testbench of section 2 into ``tile_stop.bench2`` and ``top_stop.bench2``.

1. Results
----------

The figures of each run are listed below. The draw of the top includes
mutants of the tiles inside it.

.. table:: Mutants caught and coverage, before and after

   ==========  =====================  ===========  ========  ==============  ==============
   level       folder                 all          control   lines           branches
   ==========  =====================  ===========  ========  ==============  ==============
   tile        ``tile_stop.bench``    30 of 30     20 of 20  100% (337)      100% (131)
   tile        ``tile_stop.bench2``   30 of 30     20 of 20  100% (337)      100% (131)
   top         ``top_stop.bench``     30 of 30     17 of 20  99.65% (1,149)  99.15% (473)
   top         ``top_stop.bench2``    30 of 30     18 of 20  99.65% (1,149)  99.15% (473)
   ==========  =====================  ===========  ========  ==============  ==============

The bench check passed in every run (16 items at the tile, 17 at the top).
The thirteen runs took 23.0 s of processor time at the top and 25.7 s at
the tile, where the command builds its own model.

2. Causes and fixes
-------------------

Top mutant 13 is the change that survived release 1.0 as top mutant 12: the
clock of the gate of tile 2, entry 17, field 3 inverted, so that the field
loads half a cycle early. The forbidden_stop run now catches it, since its
CAM case aims every field of entry 17 at a compare in the cycle after the
word reaches the tiles, where the old word must still count.

Top mutant 106 holds ``forbidden_sent`` at 0 in run control, which sends
the stop word in every cycle from the forbidden stop to the end of the run.
The stopped tiles ignore the extra words, and in the first testbench the
run ended a few cycles later, so no output showed them. A ``CONFIG`` word
that waits behind them is sent only when the run has ended, where the
interface specification sends it one cycle after the stop word. The
forbidden_stop run now answers the loads that follow the failing iteration
300 cycles late, which keeps the stopped tiles busy, and writes a
``CONFIG`` word meanwhile. The write must be answered while ``STATUS``
still shows the run. A copy of the RTL with the mutant fails::

   ERROR 12082000: CONFIG write after the forbidden stop answered after the run ended, STATUS 02204000

Top mutants 95 (bit 4 of the drain timer's hold value stuck at 0) and 101
(``best_bin`` of feedback loaded in every cycle) are the same changes as
release 1.0's top mutants 95 and 101, which the Jonkoping-LTE
specification, section 12.4, shows to change no output. Release 1.1 does
not touch the drain timer or feedback.

3. Not checked
--------------

Gate-level simulation and a whole sign-off were not run with this
testbench. The uncovered lines and branches of the top are those of release
1.0, in the histogram's realignment and saturation and in two register
paths. No mutant of the draws falls in the tile's ``MODE`` register or the
top's flag register, whose checks the forbidden_stop run holds all the
same.
