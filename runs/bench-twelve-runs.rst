Release 1.1's testbench in twelve runs
======================================

The sign-off command runs at most twelve testbench runs, as its rules for a
design state, and the architecture plan allows twelve. Release 1.1's first
testbench added ``+test=forbidden_stop`` as a thirteenth run, and both ECO
configurations ended SIGNOFF OPEN on the run count (run
``clean-signoff-1.1``). This record covers the change of the patch set's
testbench (``eco/stop_on_forbidden/tb.patch``, commit bf338fa) to twelve
runs, and the change of its build. The reason for the choice is in the
Jonkoping-LTE specification, section 12.7.

1. The forbidden stop's cases in the classify run
-------------------------------------------------

The sequencer of the patched testbench runs ``run_classify`` and then
``run_forbidden_stop`` for ``+test=classify``, and has no
``+test=forbidden_stop`` any more. The task of the forbidden stop is the
one of run ``bench-forbidden-stop`` with one note added at its start
(``forbidden_stop: registers after reset``), which marks where its cases
begin in the log. Both ECO configurations list the twelve runs of release
1.0. Nothing else in the testbench changed.

On the patched RTL, ``make sim-eco`` passes all twelve runs in Verilator,
one after the other:

.. table:: Runs of ``make sim-eco`` at commit bf338fa

   ==============  =======  ========
   run             verdict  wall
   ==============  =======  ========
   classify        pass     10.10 s
   throughput      pass     0.56 s
   virus           pass     1.06 s
   ordering        pass     1.62 s
   histogram       pass     2.99 s
   stale           pass     1.78 s
   reset_core      pass     4.43 s
   reset_axi       pass     0.79 s
   reset_all       pass     7.45 s
   mbist           pass     3.24 s
   mbist_fail      pass     1.18 s
   program         pass     3.17 s
   total                    38.50 s
   ==============  =======  ========

The machine ran a sign-off check and a compilation beside it, so the wall
times are longer than alone; the sign-off command's own figure of the
twelve runs' simulation time, below, is 21.9 s at the tile and 20.3 s at
the top.

All twelve runs also pass in the four-state simulator (``make
sim-eco-4state-all``, 16 s of wall time for the twelve); its classify run
ends at cycle 58,707 with BENCH PASS after the ten notes of the forbidden
stop's cases.

On the release 1.0 RTL, ``make sim-eco-on-release`` runs the patched
classify run. The target passes only if the run fails, no error comes
before the first note of the forbidden stop's cases, and the first error is
the forbidden stop's first check, the read of ``RUN_MODE``, which release
1.0 does not map::

   sim        classify     FAIL   9.61 s
   sim-eco-on-release: classification cases pass, first error: ERROR 33927000: read 00024: response 10, expected 00
   sim-eco-on-release: 75 errors in all

The 75 errors are those of the separate forbidden stop run on release 1.0
(run ``bench-forbidden-stop``). Given the patched RTL in place of release
1.0's (``make sim-eco-on-release BENCH_RTL=...``), the target fails as it
should. That trial first ran a model that an earlier build of release 1.0's
RTL had left in the same folder, since make judged the model by the dates
of its sources only; ``mk/bench.mk`` now also rebuilds the model when the
list, content or options of its sources change, and with that::

   sim        classify     pass   9.43 s
   sim-eco-on-release: the classify run passes on the release 1.0 RTL

2. Sign-off checks of the twelve runs
-------------------------------------

The function checks of both ECO configurations were run on the build of
run ``clean-signoff-1.1`` (ECO layouts equal to release 1.1's digests),
each level with 4 jobs, side by side::

   signoff run signoff/jlte_tile_stop.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 --out build/probe/fn_tile_stop
   signoff run signoff/jlte_top_stop.toml --only lock,design,bench,coverage,mutants,gatesim -j 4 --out build/probe/fn_top_stop

Both passed every check that ran (SIGNOFF PARTIAL, 6 passed). The design
check, which had failed on "13 runs (at most 12)", passes with 14 of 14
items at both levels.

.. table:: Mutants, coverage and gate-level runs, thirteen runs (run ``mutants-stop``) against twelve

   ==========================  =====================  =====================  =====================  =====================
   figure                      tile, 13 runs          tile, 12 runs          top, 13 runs           top, 12 runs
   ==========================  =====================  =====================  =====================  =====================
   mutants caught, all         30 of 30               30 of 30               30 of 30               30 of 30
   mutants caught, control     20 of 20               20 of 20               18 of 20               18 of 20
   line coverage               100% (337)             100% (337 of 337)      99.65% (1,149)         99.65% (1,145 of 1,149)
   branch coverage             100% (131)             100% (131 of 131)      99.15% (473)           99.15% (469 of 473)
   gate-level runs             26 of 26               24 of 24               26 of 26               24 of 24
   bench items                 16                     15                     17                     16
   ==========================  =====================  =====================  =====================  =====================

The gate-level figures of the thirteen runs are those of the clean build
(run ``clean-signoff-1.1``); every run passes on the synthesized and the
final netlist from three random starts and from all ones. The two top
survivors are mutants 95 and 101 again, the drain timer's bit 4 stuck at 0
and feedback's ``word_valid`` stuck at 1, which the Jonkoping-LTE
specification, section 12.4, shows to change no output. No mutant is lost.
Top mutants 13 (a CAM field's clock gate input inverted) and 106
(``forbidden_sent`` stuck at 0), which the forbidden stop's cases were
sharpened for (run ``mutants-stop``), are caught by ``test=classify``.

3. The build of the patched testbench
-------------------------------------

In the clean build of run ``clean-signoff-1.1``, Verilator's build of the
patched testbench for ``make sim-eco`` reported::

   - Verilator: Walltime 2623.575 s (elab=0.338, cvt=18.078, bld=2603.796); cpu 20.789 s on 4 threads; allocated 695.055 MB

The C++ build (``bld``) took 2,604 s at the pinned four jobs. Of its 33 C++
files, ``Vtb_jlte___024root__0.cpp`` held 18.3 MB in 226,645 lines, and
226,527 of them were one function,
``Vtb_jlte___024root___eval_initial__TOP__Vtiming__2__1``: the coroutine of
the sequencer's ``initial`` block in ``tb_jlte``. Verilator copies every
task into the place that calls it, and the sequencer calls every run's
task, so the tasks of all runs and all the helpers that they call became
one function. Verilator splits its output into files only between
functions, so that file was compiled alone, on one core, while the other
three jobs had long finished. The compiler's optimisation of one function
grows faster than the function's length.

Two ways to keep the tasks apart failed:

- ``no_inline -task`` in a Verilator configuration file: "Unsupported:
  no_inline for tasks".
- The ``no_inline_task`` comment in a task: Verilator refuses a task that is
  not copied into its caller when it reads a module's signal ("External
  variable referenced by non-inlined function/task"), and every run's task
  waits on the bench's clock and drives the design's ports.

What works is a ``fork`` ... ``join`` around each run's call in the
sequencer. Verilator builds each branch of a fork as a coroutine of its
own, and the output is then split between them. The semantics are those of
the plain call: the sequencer waits for the one branch to end. In the
four-state simulator, though, a process that a ``fork`` starts gets a
random generator of its own, as the SystemVerilog standard's thread
stability asks, so the runs draw other random values there than the
thirteen-run bench did; Verilator keeps one stream (run ``release-1.1b``). On the
patched bench of commit bf338fa:

::

   - Verilator: Walltime 126.060 s (elab=0.212, cvt=15.254, bld=109.300); cpu 17.793 s on 4 threads; allocated 633.051 MB

48 C++ files, the largest 3.9 MB. The largest function is the forbidden
stop's task with its helpers (50,245 lines), then the classification
cases (28,075 lines). The C++ build took 109 s at the same four jobs, in
place of 2,604 s. Built alone, without the compiler cache and with nothing
beside it, a trial copy of the same sources took 95 s (``make -j 4``,
306% of one core). No option of the build changed: ``--binary --timing -j
4``, the default optimisation of Verilator's make file, and no
``-march=native``.

The sign-off command builds its own copy of the testbench with other
options, and it benefits the same way: its bench check took 266 s (tile)
and 275 s (top) with 4 jobs in section 2, against 649 s with 8 jobs in run
``clean-signoff-1.1``.

Release 1.0's testbench in ``tb/`` keeps its sequencer as it is, since the
release is frozen. No make target of a clean build or of CI builds it with
Verilator outside the sign-off command.

4. Not run
----------

No whole sign-off of the ECO configurations ran with this record; the
function checks of section 2 ran on the layouts of run
``clean-signoff-1.1``. The whole sign-off with the twelve runs is in run
``clean-signoff-1.1b``.
