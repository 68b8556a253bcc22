Sharper tests for the surviving mutants
=======================================

The fourth whole sign-off runs left three survivors in the tile and six in
the top (runs ``tile-signoff-fourth`` and ``top-signoff-fourth``). Each was
answered with a check of specified behaviour in the testbench, or with a
written argument that it changes no output. The design was not changed, and
the sign-off list keeps its twelve runs. The mutants check alone was run
with ``signoff run CONFIG --only mutants``, with 2 jobs (3 for ``mut_top_1``
and 1 for ``mut_tile_1``), each into its own folder under ``build/signoff``.

Results
-------

The figures of each run are listed below. The draw of the top includes
mutants of the tiles inside it.

.. table:: Mutants caught, before and after

   ==========  ================  ===========  ========  =============================
   level       folder            all          control   testbench
   ==========  ================  ===========  ========  =============================
   tile        (fourth run)      27 of 30     20 of 20  eleven runs, no program run
   tile        ``mut_tile_0``    30 of 30     20 of 20  commit 3fd8bdb, twelve runs
   tile        ``mut_tile_1``    30 of 30     19 of 20  commit 552ae34
   tile        ``mut_tile_2``    30 of 30     20 of 20  commit b909853
   top         (fourth run)      28 of 30     16 of 20  eleven runs, no program run
   top         ``mut_top_0``     28 of 30     17 of 20  commit 3fd8bdb, twelve runs
   top         ``mut_top_1``     29 of 30     18 of 20  commit 552ae34
   top         ``mut_top_2``     29 of 30     18 of 20  commit b909853
   ==========  ================  ===========  ========  =============================

In the top, one further mutant (14, a stuck bit of unread response data) was
proved equivalent by the command in every run.

Causes and fixes
----------------

The program run, which joined the sign-off list after the fourth runs,
already caught the three tile survivors (17, 18 and 24) and the top's
control mutant 99, a program word that a core reset did not clear
(``mut_tile_0``, ``mut_top_0``).

Top mutant 1 holds bit 57 of entry 5's mask at 0 in tile 0. The classify run
compared one random masked bit per entry, so it missed most single mask
bits. A sweep now gives all 32 entries one value with every bit compared
and sends the 64 one-bit flips of it, which no entry may match, then repeats
with the complement of the value. An entry that ignores any compared bit or
holds any value bit inverted takes a count from bin 31. The random-entry run
also flips every uncompared bit of an entry at once, where it flipped two.

Top mutant 107 holds ``drain_done`` at 1, so run control set done before the
final drain had written the row. The bench waited until the drain bit fell
as well and never saw the early done. The first ``STATUS`` read that shows
done must now also show no run, no drain and idle tiles::

   ERROR 2377000: STATUS 00005400 shows done before the run and its final drain have ended

The two changes of commit 552ae34 lost tile mutant 108 (``mut_tile_1``),
which makes entry 19's mask field take every write to that field of any
entry. It shows only when the last write to the field before a run goes to
another entry, and the new random order ended on entry 19. After the
random-entry run, an entry that ended no field's write sequence now gets new
words, and every entry is matched again with its uncompared bits flipped.
With ``+seed=2`` the first run misses the mutant and the second catches it::

   ERROR 30737000: test 9: HIST[9][19] = 0, expected 8

Mutants 95 and 101 of the top change no output, and mutant 12 is not
observable at the top's ports in a way that the specification fixes. The
arguments stand in the Jonkoping-LTE specification, section 12.4.

Checks
------

With commit b909853 all twelve runs pass in Verilator, in 35.1 s together
on a loaded machine (34.2 s before), and in the four-state simulator. The
classify run grew from 26,436 to 35,644 cycles. The bench check passes at
both levels (``bench_top_2``, 16 of 16 items, and ``bench_tile_2``, 15 of
15, 72 s each), with the figures of the fourth runs::

   figures: bench_iteration_cycles=25 bench_virus_start_ns=3395 bench_virus_end_ns=6165

The top's coverage check passes with 99.6% of lines (1,108 of 1,112) and
99.1% of branches (453 of 457), against 98.9% of branches before
(``cov_top_2``). Gate-level simulation, the tile's coverage and a whole
sign-off were not run with this testbench.
