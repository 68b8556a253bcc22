=============================
Jonkoping-LTE design releases
=============================

1. Releases
===========

Jonkoping-LTE has five releases of its two levels, the hardened tile and
the top. Release 1.0 is the design built from RTL to GDS. Release
1.1 adds a stop at the first forbidden outcome (Jonkoping-LTE interface
specification, section 11.4) as a functional ECO on the routed release 1.0
databases of both levels. Release 2.0 lays out release 1.1's top netlist
again in a compact outline around release 1.1's tile. Release
3.0 is a 1.2 GHz grade of release 2.0, both levels laid out afresh at
833 ps, with the tile ``jlte_tile_1200`` and the top ``jlte_top_1200``.
Release 2.1 lays out release 2.0's compact top again at 1.06 GHz for less
power and fewer cells, as the top ``jlte_top_lp``.

The releases are listed below with their sign-off configurations, the
clean builds that first signed them off and their release runs. The
present layouts of all five were built and signed off together in the
clean build of run ``clean-signoff-2.1b``.

=======  ====================  ======================  =====================================  =======================  ====================
release  tile configuration    top configuration       built as                               clean build              release runs
=======  ====================  ======================  =====================================  =======================  ====================
1.0      ``jlte_tile``         ``jlte_top``            RTL to GDS                             ``clean-signoff``,       ``release-1.0``,
                                                                                              commit 88ab575           ``release-1.1b``
1.1      ``jlte_tile_stop``    ``jlte_top_stop``       functional ECO on the routed release   ``clean-signoff-1.1b``,  ``release-1.1b``
                                                       1.0 databases                          commit 70318bd
2.0      ``jlte_tile_stop``    ``jlte_top_compact``    release 1.1's top netlist in a         ``clean-signoff-2.0``,   ``release-2.0``,
         (release 1.1's tile)                          compact outline                        commit 3f9ec46           ``clean-signoff-2.1b``
3.0      ``jlte_tile_1200``    ``jlte_top_1200``       release 1.1's RTL at 833 ps in         ``clean-signoff-3.0b``,  ``clean-signoff-3.0b``
                                                       release 2.0's outlines                 commit 879b4f2
2.1      ``jlte_tile_stop``    ``jlte_top_lp``         release 2.0's compact top laid out     ``clean-signoff-2.1``,   ``clean-signoff-2.1``,
         (release 1.1's tile)                          again for less power                   commit 5469821           ``clean-signoff-2.1b``
=======  ====================  ======================  =====================================  =======================  ====================

Every release carries four mends of the top's RTL (Jonkoping-LTE
specification, section 12.6). The tile totals keep their ring position
across an AXI reset alone, the divider stops ``aclk`` at power-up only once
the AXI handshake outputs read 0, ``fab_req_valid`` is 0 from the first
cycle of a core reset, and a TAP capture shows MBIST done only with the
fail flags of the MBIST that set it. The tile's RTL is unchanged. Every top
is laid out from the mended sources, release 1.1's ECO is made on release
1.0's layout of them, and the layout digests in ``signoff/`` are those of
these layouts. Power and IR drop are signed off over the virus
window of the testbench's virus run (section 12.2 of the specification).

Release 1.0's top has the SRAM grid's M7 straps every 2.70 um, keeps
cells off the rows' stretches beyond their last M5 feed, and repeats its
routed hold repair at 12 ps, and release 1.1's ECO is made on that layout
(run ``signoff-sram-m7``). Release 2.0's power goal is release 1.1's power
over the virus window, and release 2.1's goals are set on release 2.0's.

All five releases are signed off. A clean build from a fresh clone at
commit 6a6d2ec (run ``clean-signoff-2.1b``) rebuilt them to their digests
and ran the whole sign-off, with releases 2.0, 2.1 and 3.0 as release
runs. Every configuration gives SIGNOFF PASS, every figure equals the
recorded one, and every own check passes.

2. Release 1.1
==============

Release 1.1 adds a stop at the first forbidden outcome (Jonkoping-LTE
interface specification, section 11.4). It is made as a functional ECO on
the routed release 1.0 databases of both levels. Its RTL, testbench,
reference model and reset check changes are a patch set in
``eco/stop_on_forbidden``, which make applies to a copy of the frozen
sources.

The pictures below show the ECO's cells on the tile and on the top's spine,
where the run control and register logic sit beside the SRAMs. Added cells
are red and removed release cells are blue. They are drawn by ``make
eco-pictures`` from the clean build's DEFs (run ``clean-signoff-1.1``).

.. figure:: images/eco_tile.png

   The tile's ECO, with 19 cells added and 2 removed.

.. figure:: images/eco_top.png

   The top's ECO, with 63 cells added and 7 removed.

3. Release 2.0
==============

Release 2.0 lays out release 1.1's top netlist again in a compact outline
around release 1.1's tile. Its spine has 169 rows instead of 230, every
fabric channel leaves on M7 over its own tile, and the SRAMs stand in pairs
at the spine's ends. The die is 550.26 by 166.05 um (Jonkoping-LTE
specification, section 14).

.. figure:: images/jlte_top_compact.png

   Release 2.0, the compact top. The fabric channels cross the tiles on M7
   to the south and north edges, and the SRAM pairs stand at the spine's
   ends.

The maps below show release 2.0's static drop at the virus load on both
rails of the top. They are drawn by ``make ir-maps-compact`` from run
``clean-signoff-2.0`` and are estimates, since they rest on the SRAM power
figure. The worst points stand at the SRAM pairs at the spine's ends.

.. figure:: images/ir_top_compact_vdd.png

   Release 2.0 top, VDD drop.

.. figure:: images/ir_top_compact_vss.png

   Release 2.0 top, VSS drop.

4. Release 3.0
==============

Release 3.0 is the 1.2 GHz grade of release 2.0. Both levels are release
1.1's RTL synthesized and laid out afresh at 833 ps, the tile in release
2.0's tile outline and the top in release 2.0's compact outline, with the
same pins, bumps and grid (Jonkoping-LTE specification, section 15). The
grade's values stand in ``constraints/grades/1200.toml``, which the same
scripts and constraints read as releases 1.0 to 2.0 read
``1060.toml``.

.. figure:: images/jlte_top_1200.png

   Release 3.0, the top at 1.2 GHz, in release 2.0's compact outline.

.. figure:: images/jlte_tile_1200.png

   Release 3.0, the tile at 1.2 GHz, in release 2.0's tile outline with its
   pins on the north edge.

5. Release 2.1
==============

Release 2.1 is release 2.0's compact top laid out again at 1.06 GHz for
less power and fewer cells, around release 1.1's tile, with release 2.0's
function, die, pins, bumps, grid, floorplan, placement and scan chains
(Jonkoping-LTE specification, section 16). Its values stand in
``constraints/releases/2.1.toml``: regular threshold clock buffers of four
sizes with a slower leaf slew, setup slack kept in hand on global routes,
a power recovery after the route, and an 8 ps routed hold repeat in place
of release 2.0's 14 ps. Releases 1.0 to 3.0 take the default values, which
turn every one of these steps off. The port budgets are read before
extraction, as in the other releases, since read again on extracted wires
the router took an ``aclk`` register as their reference (run
``signoff-window``).

Over the virus window release 2.1's top's own logic draws 7.04 mW
against release 2.0's 7.49 mW, and the whole block 63.49 mW against
63.94 mW (estimates). Its top places 26,795 own cells against the goal
of 27,000, with +46.8 ps of setup at SS and +7.3 ps of hold at FF (run
``release-2.1-cells``). Its global route keeps setup in hand by changing
only the cells of the paths under the margin. The trials are recorded in
run ``lp-trials``, the baseline in run ``power-baseline-2.0`` and the
trace of the flow's and sign-off's hold at the fabric inputs in run
``timing-correlation``.

.. figure:: images/jlte_top_lp.png

   Release 2.1, the compact top recovered for power. The floorplan and
   placement are release 2.0's.

6. Departures from the plan
===========================

Release 2.0 departs from the architecture plan's section 10 in three
places. Each has its reason in the Jonkoping-LTE specification, section 14,
and in the design review (cases F1, F2 and F6). The
departures are listed below.

- The SRAMs are not turned on their side. Turned, the router reached only
  67 of each SRAM's 139 pins, since the M4 pins face along M4 and the write
  data and address pins stand off every vertical M4 track grid tried.
  Upright in the middle of the 45.63 um spine, they overflowed global
  route. They stand upright in pairs at the spine's ends (run
  ``top-compact-floorplan``). The plan's grid for turned SRAMs is therefore
  not built, and each SRAM keeps release 1.0's grid, with its M7 straps at
  2.70 um. The review of release 3.0 read this departure as the
  plan's section 10.5 states it and reported no fault (design review, case
  F6).
- The bump columns stand on the die's centre line and every 50 um, not
  25 um either side of it, so that the outermost columns stand over the
  SRAM pairs. With the plan's columns every SRAM was an IR hot spot (run
  ``top-compact-signoff``). The rows are the plan's. The review of release
  3.0 read this departure as the plan states it and reported no fault
  (design review, case F2).
- The smallest spine is 169 rows (45.63 um), set by the bump array. The
  outer rows stand 75 um from the spine's centre line, and their 16 um pads
  must lie inside the die. Logic, SRAMs and routing would fit in far fewer
  rows, but a spine of 130 or 168 rows stops at the floorplan, with two
  bump rows.

Release 3.0 departs from the architecture plan's section 11 in two places,
each described with its trials in the Jonkoping-LTE specification, section
15.4, and in run ``grade-1200-first``. Neither has had a review of its own.

- The SRAMs' own M5 and M6 grid straps are wider than release 2.0's, with
  the same pitches, M7 straps, core grid, mesh and bumps. With release
  2.0's widths, ``u_sram3`` was a VDD hot spot at 6.58 mV at the grade's
  SRAM power of 5.66 mW, and it is 5.65 mV with the grade's widths in
  the clean build's whole run (run ``clean-signoff-3.0b``), 0.34 mV under
  the floor.
- The compact top's route repeats the routed hold repair at 8 ps, not at
  the release top's own 4 ps, since sign-off read two fabric inputs' hold
  at FF 1.1 ps short with 4 ps. The repeat adds 10 hold buffers to the
  final layout (54 to the layout with 0.800 um M7 straps), against about
  1,000 at release 2.0's 14 ps.

Release 2.1 departs from the architecture plan's section 12 in two
places, each described in the Jonkoping-LTE specification, section 16.
Neither has had a review of its own.

- The flow's and sign-off's hold readings at the fabric inputs were traced
  to two causes, and only one of them is removed in the flow (run
  ``timing-correlation``). Neither is removed now: the port budgets are
  read before extraction again (run ``signoff-window``), and the router's
  own extraction of the clock nets, which reads up to 4.9 ps better than
  sign-off's, stays inside its repairs, so release 3.0's 8 ps routed hold
  repeat covers both.
- The recovery's setup margin is set by flat timing, the project's own
  sign-off reading, rather than by the sign-off command's: flat timing
  read the worst top path of a layout recovered to 30 ps at +9.3 ps, so
  the recovery stops at 45 ps (run ``lp-trials``).

7. Known weaknesses
===================

The known weaknesses are listed below, those of release 2.0 first. None of
them fails a check.

- Release 2.0's repair leaves out the router's cures of coupling noise on
  nets into and over hardened blocks, which no sign-off check times. They
  made up most of release 1.1's 8,110 placement buffers (run
  ``top-compact-floorplan``).
- The worst SRAM pin drop of releases 2.0 and 2.1, 5.87 mV and 5.86 mV
  on VDD at ``u_sram3``, stands 0.12 mV under the hot-spot floor of
  5.985 mV (runs ``signoff-window`` and ``release-2.1-cells``), and the
  histogram's paths to the SRAMs run up to about 230 um along the spine.
- The compact top's route pads every hold end below 14 ps, for flat
  timing's first reading of the fabric inputs. This adds about 1,000 hold
  buffers, most of them on scan paths (run ``top-compact-signoff``). Flat
  timing now counts the fabric budgets from the top's own registers and no
  longer needs them, but release 2.0 keeps them so that its layout equals
  its digests. Release 3.0 leaves the repeat out.
- Every scan chain of release 2.0 has an odd length and inverts, since the
  six flip-flops of the forbidden stop are on scan. Chip scan patterns must
  come from release 2.0's netlist (Jonkoping-LTE integration notes, section
  11.4).
- Mutant 19 of release 3.0's tile draw, a sequencer word's kind bit held at
  1 in thread 2's load decode of word 8, survives the testbench, which is
  locked, so it is listed and not mended. The tile's run still catches 29
  of 30 mutants and 20 of 20 control mutants (run ``grade-1200-first``).
- The router's own extraction reads the fabric inputs' hold at FF up to
  4.9 ps better than sign-off's extraction, since it builds a finer
  network of the clock nets (run ``timing-correlation``). Its repairs
  extract for themselves, so releases 2.1 and 3.0 repeat the routed hold
  repair at 8 ps for it, and release 1.0's top at 12 ps, after sign-off
  read a scan_en end 11 ps worse than its session (run
  ``signoff-sram-m7``). Releases 1.0 to 3.0 also read the port budgets
  before any parasitics, from another register than sign-off's, which
  reads the fabric inputs 2.3 to 2.9 ps worse. Read again on extracted
  wires, the budgets took an ``aclk`` register as their reference in the
  router's session on release 2.1's mended layout, and that reading is
  off again (run ``signoff-window``).
- The compact top's and the release top's floorplans keep their own fence
  loops, since the compact top clips its bands at the SRAMs and fences the
  port stages too, and each calls the shared steps of
  ``flow/jlte_top/floorplan_procs.tcl`` in the same order, about 57 lines
  that still read alike (run ``grade-shared-scripts``).
- Release 3.0's final top holds 2,079 hold buffers, against 1,558 in its
  layout with 0.800 um M7 SRAM straps (runs ``clean-signoff-3.0`` and
  ``clean-signoff-3.0b``). At global route the router took back its pass
  of setup and hold repair, which had left setup 2.7 ps worse, and the
  hold repair after it padded 452 failing ends with 634 buffers, where the
  earlier layout kept 236. A hold repair that keeps setup's slack in hand
  would need fewer. The top's own cells, 27,501, stay under the 30,000
  goal.
- Flat timing reads release 2.1's worst top path, in the histogram's
  adder, at +30.4 ps, 11.8 ps under the flow's last session on the same
  SPEF (run ``release-2.1-cells``). On one path of a trial layout it read
  23.5 ps more wire delay than the flow's session (run ``lp-trials``), and
  release 2.0 showed a gap of 27.5 ps. Its cause is not traced, and
  release 2.1's power recovery stops 30 ps above the setup floor for it,
  which leaves recoverable slack unused.
- Release 2.1's clock tree of smaller regular threshold buffers has a
  skew of 40.7 ps at SS, nearly three times release 2.0's, and its
  registers' clock arrives 95 ps later (run ``release-2.1-cells``).
- Release 2.1's own power, 7.04 mW, lies 1.0% under its goal of 7.11 mW,
  closer than the 0.15 mW by which two layouts of one netlist differed in
  release 3.0. A later layout of the same values may need a check of its
  whole sign-off run before it is taken.
- Sign-off's levels check takes a tile run only on the same GDS bytes, and
  the stream writer stamps the time of the run into the GDS. A tile whose
  stage is redone with equal content therefore needs its run again before
  a top's run, which make signoff does by running the tiles first.
- The power estimates that judged release 2.1's trials came from a
  session script outside the project, with release 2.0's virus activity.
  Only the whole sign-off runs named in the documents measured power.
- The router's extraction still reads the fabric inputs' hold better than
  sign-off's, so release 2.1 keeps an 8 ps repeat of the routed hold
  repair, which adds 9 hold buffers (run ``release-2.1-cells``).
- The 1.06 GHz grade's scan and activity benches build their cell models
  from regular and low threshold views only. Release 3.0 holds no SLVT
  cell, so its hand-off activity runs on them. A later SLVT cell in release
  3.0 would need the SLVT views there too, while its own scan check already
  reads them.
- The two grades' tile clock trees differ in their leaf size (up to 64 and
  up to 32 registers), a grade value that the 1.2 GHz tile needs for its
  IR hot spots (run ``grade-1200-first``).
- The stop word's cycle at the other tiles' ``cfg_`` ports, c + 5 after the
  failing tile's counter write (Jonkoping-LTE interface specification,
  section 11.4), lies inside the top, which the testbench may not reach.
  The testbench checks the stop at the fabric ports instead, where the
  other tiles must grant last in cycle c + 7 (run ``bench-forbidden-stop``).
  One stop word and two stop words one cycle apart look the same at the
  ports, so a STOP write in the same cycle as a forbidden stop is checked
  by its outcome, not by the number of words. The one cycle by which a stop
  word delays feedback's ``BIAS`` word or a ``CONFIG`` word shows at no port
  and is not checked.
- In release 1.1 the six new flip-flops of the top and the tile's one are
  on no scan chain, so scan tests miss faults in the forbidden stop's logic
  (Jonkoping-LTE specification, section 13). Release 2.0 puts the top's six
  on scan, and the tile's one stays off.
- Two top mutants of release 1.1's draw (95 and 101), which release 2.1's
  run draws too, survive and change no
  output, with written arguments (runs ``mutants-stop`` and
  ``bench-twelve-runs``). Release 1.0's surviving top mutant, the CAM
  field's clock gate input inverted, loads the field half a cycle early.
  It is caught by the forbidden stop's cases in release 1.1's classify run.
  The Jonkoping-LTE interface specification, section 8, gives the latency
  at the tile's port (a word at the ``cfg_`` port in cycle c is in its
  register at the end of cycle c + 1), and the cases write a CAM word to
  meet a classification in that cycle (Jonkoping-LTE specification,
  section 12.4). Release 1.0's own bench keeps that weakness.
- In release 1.1 the forbidden stop's cases run in the classify run, after
  the classification cases. Every check keeps its own message, but a miss
  in either now fails the same run, and a hang in the classification cases
  keeps the forbidden stop's cases from running in that run.
- The worst VDD drop of the top, 5.98 mV at ``u_sram1``, stands 5 uV under
  the hot-spot floor of 5.985 mV (run ``top-ir-outer-sides``). It rests on
  the 8 mW per SRAM that the locked limit counts.
- The top's hold slack at FF is +3.8 ps, set by the routed stage's hold
  margin of 4 ps on scan shift paths and an AXI input in shift mode (run
  ``top-spine-layout``).
- The kit has one extraction rule file, so the hand-off's SPEF files of the
  three corners are the same extraction (Jonkoping-LTE integration notes,
  section 2).
- The Murphi models (``make model``) ran when they were written and are not
  part of CI or sign-off.
- Each run of the patched bench stands in a fork of its own. The
  four-state simulator gives a forked process its own random generator, so
  there the runs draw other random values than in Verilator. Release 1.1's
  hand-off virus activity therefore differs from that of run
  ``release-1.1``, with the same window (run ``release-1.1b``).

The weaknesses below apply to every release and concern the four RTL
mends and the virus run.

- Mutant 26, ``u_clkdiv.hold_request`` stuck at 0 in the divider's restart
  logic, survives in every top (run ``signoff-window``). That logic acts
  only when a hold request ends without a hold, which needs a power-up
  state that the bench does not give, so no run reaches it. Release 1.0's
  top also keeps mutant 13, a clock gate's clock inverted, as a survivor.
  Both lie within the bars.
- Release 1.0's top keeps 3.6 ps of hold at FF in flat timing and 3.9 ps
  in sign-off, and release 1.1's 4.2 ps and 3.9 ps (run
  ``signoff-sram-m7``). Sign-off read one scan_en end 11 ps worse than the
  flow's session, which the routed hold repair's repeat at 12 ps covers
  with 1 ps to spare.

- The ``reset_axi`` run sweeps the AXI reset across one window of the tile
  totals, START + 512 to 515, and checks the totals from the ports alone:
  ``TILE_DROP`` exactly, ``TILE_ITER`` and ``TILE_SLIP`` only as bounds,
  and every total exactly in a later run. It cannot see from the ports
  that a reset ended between the beats of indices 32 and 34, which it did
  in two of the four cases on the earlier RTL. The second such window
  (START + 566 and 567) and the final drain's window, 26 to 28 cycles after
  the last tile goes idle, are not tested (run ``rtl-reset-mends``).
- A feedback pass that has started goes on through an AXI reset. It sends
  a ``BIAS`` word of the cleared ``FB_BIAS`` (0) and can write ``FB_LAST``
  after the release, against a strict reading of "without periodic drains
  or feedback from the reset on" in the Jonkoping-LTE interface
  specification, section 3. It is not changed.
- The four-state reset simulation runs its random starts in the
  simulator's two-state trial mode. For a few cycles of the power-up reset
  ``aclk`` can have edges while ``aclk_phase`` is 0, and the divider's
  phase setting at the end of the hold request acts in silicon only at such
  a power-up, so a mutant there can survive.
- In the ``reset_core`` run one of the three resets that cut full-rate
  traffic, 59 cycles in, met no live request. A request that the fabric
  takes in cycle c + 4 of a core reset still gets a response, which the
  reset tile drops and counts, as the Jonkoping-LTE interface
  specification allows.
- The MBIST fail flags have no reset and are undefined until the first
  MBIST ends. The capture masks them until then.
- A core reset in the one ``clk`` cycle in which MBIST running and done
  are both 1 can give one capture with running 1 and done 0.
- If ``tck`` stops between the two stages of the MBIST status synchronizer
  while a queued second MBIST runs, the first capture after ``tck``
  restarts can show the fail flags of the newer MBIST.
- The order of running and done at the end and at the grant of an MBIST
  lasts one ``clk`` cycle and is not tested directly, so mutants there can
  survive.
- The virus run cannot keep a channel busy in every cycle of its window.
  Each iteration loses about 10 cycles to the fabric round trip and the
  classification, and the final drain leaves about 115 cycles without
  fabric traffic, so the request duty of each channel is 0.787 (run
  ``virus-window``).
- In the virus run's iterations at most 0.875 of the cycles change the
  tuple, because store responses do not change it. The final tuple is the
  same in every iteration, so only bin 24 counts and feedback never
  changes a bias, and all eight channels run the same traffic.
- The virus window ends within one ``STATUS`` read of the final drain's
  last histogram write. The run's check of 16 iterations of tile 0 in the
  window has not been seen to fail on a wrong input.

Release 1.0's testbench in ``tb/`` still builds every run into one function
in Verilator, since the release is frozen. Only the patch set's testbench
puts each run in a fork of its own (run ``bench-twelve-runs``). No target
of ``make signoff`` or ``make ci`` builds release 1.0's testbench outside
the sign-off command.

8. Make targets
===============

The make targets of every release, beside the test command ``make ci``, are
listed below.

=====================================================  ========================================================================
target                                                 what it does
=====================================================  ========================================================================
``make`` (``make all``)                                builds both levels of release 1.0 from RTL to GDS, with the tile's views
                                                       and the pictures
``make check-prereq``                                  checks that every command and Python module that the build uses is
                                                       installed
``make signoff``                                       ``make check-prereq``, the tile and its ECO, the release 1.0 top with
                                                       its ECO beside the compact tops and release 3.0, the five releases'
                                                       digest checks, then the whole sign-off of all eight configurations,
                                                       the tiles' first (``jlte_tile``, ``jlte_tile_stop`` and a release run
                                                       of ``jlte_tile_1200``) and then the tops' two at a time (``jlte_top``,
                                                       ``jlte_top_stop``, and release runs of ``jlte_top_compact``,
                                                       ``jlte_top_1200`` and ``jlte_top_lp``), the project's own checks of the
                                                       five releases and the IR maps
``make compact``                                       release 2.0's compact top from release 1.1's netlist and tile to GDS, in
                                                       ``build/jlte_top_compact``
``make check-release-2.0-layouts``                     compares release 2.0's DEF, netlist and GDS files with
                                                       ``signoff/release-2.0.digests``
``make own-checks-compact``, ``make ir-maps-compact``  release 2.0's own checks (scan, cells, clock, flat timing, floorplan,
                                                       SRAM bars, ports, IR hot spots) and IR maps
``make tile-1200``                                     release 3.0's tile from release 1.1's RTL at 833 ps to GDS and views, in
                                                       ``build/jlte_tile_1200``
``make top-1200``                                      release 3.0's top from release 1.1's RTL at 833 ps to GDS, by the
                                                       compact top's scripts around the 1.2 GHz tile, in
                                                       ``build/jlte_top_1200``
``make check-release-3.0-layouts``                     compares release 3.0's DEF, netlist and GDS files of both levels with
                                                       ``signoff/release-3.0.digests``
``make own-checks-1200``, ``make ir-maps-1200``        release 3.0's own checks (four-state reset, scan, cells and SLVT share
                                                       at every stage, clock, floorplan, flat timing, SRAM bars, ports, IR hot
                                                       spots) and IR maps in ``build/ir_maps_1200``
``make tile-1200-paths``                               the tile's worst paths by class at placement and on the final layout
``make lp-top``                                        release 2.1's top from release 1.1's netlist and tile to GDS, by the
                                                       compact top's scripts with the values of
                                                       ``constraints/releases/2.1.toml``, in ``build/jlte_top_lp``
``make check-release-2.1-layouts``                     compares release 2.1's DEF, netlist and GDS files with
                                                       ``signoff/release-2.1.digests``
``make own-checks-lp``, ``make ir-maps-lp``            release 2.1's own checks (four-state reset, scan, cells and SLVT share
                                                       at every stage, clock, floorplan, flat timing, SRAM bars, ports, IR hot
                                                       spots) and IR maps in ``build/ir_maps_lp``
``make signoff-lp``                                    the release run of ``jlte_top_lp``
``make lp-picture``                                    the picture of release 2.1's top in ``doc/images``
``make pictures-1200``                                 the pictures of both release 3.0 levels in ``doc/images``
``make cell-origins ORIGINS_BUILD=...``                where a top's layout cells come from, by stage, kind and net class
``make check-compact-ports``                           the compact top's port list against release 1.1's
``make check-release-layouts``                         compares release 1.0's DEF, netlist and GDS files of both levels with
                                                       ``signoff/release-1.0.digests``
``make check-release-1.1-layouts``                     compares release 1.1's ECO DEF, netlist and GDS files of both levels
                                                       with ``signoff/release-1.1.digests``
``make eco-src``                                       applies the release 1.1 patch set in ``eco/stop_on_forbidden`` to a copy
                                                       of ``rtl/``, ``tb/``, ``model/`` and ``tests/`` under ``build/eco``
``make eco-tile``, ``make eco-top``                    the functional ECO of each level on its routed release 1.0 database,
                                                       with its final stage, GDS and views, in ``build/jlte_tile_stop`` and
                                                       ``build/jlte_top_stop``
``make eco-pictures``                                  the pictures of both ECOs' cells in ``doc/images``
``make sim-eco``                                       the twelve runs of the patched bench in Verilator
``make sim-eco-on-release``                            the patched classify run on the release 1.0 RTL, which must pass its
                                                       classification cases and fail at the forbidden stop's first check
``make handoff``                                       the hand-off views of both levels and all five releases in
                                                       ``build/handoff/release-1.0`` to ``release-3.0``: GDS,
                                                       LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC, pin order, virus activity
                                                       and IR maps
``make ir-hotspots BLOCK=...``                         IR hot spots of a level from its sign-off run, and at the top the sum of
                                                       both levels
``make ir-maps``, ``make ir-maps-stop``                the IR maps of both rails at both levels, release 1.0's in
                                                       ``doc/images``, release 1.1's in ``build/ir_maps_stop``. Release 2.0's
                                                       come from ``make ir-maps-compact`` in ``build/ir_maps_compact``, and its
                                                       top maps are copied to ``doc/images``
``make sim``                                           every release 1.0 bench run in Verilator
``make sim-4state``                                    the four-state reset simulation
``make scan-sim``                                      scan shift through every chain of both levels
``make flat-timing``                                   setup and hold of the whole hierarchy at SS and FF
``make model``                                         the Murphi models (needs the Debian package ``rumur``, outside CI)
=====================================================  ========================================================================

9. Repository
=============

The repository's folders are listed below.

=========================  =================================================================================================================================
folder                     contents
=========================  =================================================================================================================================
``rtl/``                   SystemVerilog of the tile and the top, one module per file
``tb/``                    self-checking testbench, reset X check, scan shift benches, SRAM and clock-gate models
``model/``                 Murphi models, Python reference model and case generator
``tests/cases/``           generated classification cases
``constraints/``           SDC by level and mode
``flow/``                  Tcl flow: setup, floorplan, pins, power grid, placement, clock, routing, final stage per level, and the ECO script of both levels
``scripts/``               own checks and reports
``signoff/``               sign-off configurations, the specification's limits, open items, the layout digests of the five releases
``eco/``                   release 1.1 patch set: RTL, testbench, reference model and reset check patches, and the release cells each ECO removes
``designs/``               the sign-off command's design descriptions of both levels and the five releases
``mk/``                    make includes: bench, scan, checks, ECO, sign-off, hand-off, CI
``doc/``                   specification, interface specification, design review, integration notes, design releases
``runs/``                  run table and records
``tools/``                 tool layer
``constraints/grades/``    the values of each speed grade
``constraints/releases/``  the values of each release, the defaults those of releases 1.0 to 3.0
=========================  =================================================================================================================================
