Clean build of five releases, with release 2.1 signed off
==========================================================

``make signoff`` ran once from a fresh clone of commit 5469821, with an
empty build folder and 8 threads for synthesis and layout. It built
release 1.0's tile and its ECO, then the release 1.0 top with its ECO,
release 2.0's compact top, release 3.0's two levels and, after release
2.0, release 2.1's top side by side, and compared the layouts of all five
releases with their recorded digests. It then ran the whole sign-off of
the three tiles' configurations one after the other and of the five tops'
two at a time with 7 jobs each, the configurations of releases 2.1 and
3.0 as release runs (``--release``), then the own checks of the five
releases and their IR maps. It took 166 minutes and exited
0. By the files' times, the layouts of all five releases took about
11 minutes, the three tiles' runs 10, 12 and 10 minutes, the tops' runs
31 and 31 (release 1.0 and 1.1), 28 and 28 (release 2.0 and 3.0) and 26
(release 2.1) minutes, and the own checks and IR maps 37 minutes.

Two things ran beside the build in the same folder. ``make handoff-build``
(the views of every release) started at 06:34, while the tile ECO's sign-off run
was under way, and five virus activity runs of the hand-off followed it.
Both calls named release 2.1's values for its top, and with them make
redid release 1.1's tile ECO, since its stamps then held release 2.1's
value file. The own checks of release 2.1 did the same at the end of the
build. The rebuilt files equal release 1.1's digests, and the release run
of ``jlte_top_lp`` found the tile's GDS judged by the tile's run, but the
dates of the tile's files changed. Commit 8863a96, after this build,
runs the ECO stages with the default values alone.

Verdicts
--------

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests
   layout_digest: all 4 files equal signoff/release-2.1.digests
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Releases 1.0, 1.1, 2.0 and 3.0 gave the figures of their own clean builds
again. Release 2.1 is signed off: its release run passes with nothing
pending.

Release 2.1 against release 2.0
-------------------------------

From the release run of ``jlte_top_lp`` and the run of ``jlte_top_compact``
in this build, with the hold buffers classed by
``scripts/power_breakdown.py`` on each run and its final netlist:

.. table:: Release 2.1 against release 2.0 (run ``clean-signoff-2.1``)

   ==========================================  ===================  ===================
   figure                                      release 2.0          release 2.1
   ==========================================  ===================  ===================
   own power at the virus load (SS)            5.199 mW             4.871 mW
   clock, sequential, combinational groups     2.062, 2.746,        1.876, 2.642,
                                               0.391 mW             0.353 mW
   whole power with tiles and SRAMs            58.49 mW             58.16 mW
   own cells placed                            27,688               26,797
   own cell area                               4,372.9 um2          4,213.3 um2
   hold buffers, port                          159                  109
   hold buffers, scan                          1,768                1,082
   hold buffers, functional                    880                  627
   hold buffers, other                         7                    14
   hold buffers in all                         2,814                1,832
   setup at SS, worst of every mode            +61.6 ps             +49.5 ps
   hold at FF, worst of every mode             +12.3 ps             +5.0 ps
   hold at SS, worst of every mode             +19.4 ps             +24.7 ps
   flat timing, setup at SS, hold at FF        +29.9 ps, +10.2 ps   +29.9 ps, +8.1 ps
   mutants, all and control                    30 of 30, 18 of 20   30 of 30, 18 of 20
   ==========================================  ===================  ===================

The whole power is an estimate, since it rests on the SRAM power figure.
The release run's ``power_mw`` of 58.1631 mW equals the figure recorded
by hand after run ``release-2.1-first``. The release run's figures equal
those of that run but the power and IR figures, which there left the
tiles out.

The worst paths of release 2.1's release run::

   jlte_top_lp  setup/func/SS   +49.5 ps  u_mbist.expect_read$_DFF_P_ to u_mbist.fail[2]$_DFFE_PP_
   jlte_top_lp  setup/shift/SS  +686.8 ps u_mbist.fail[3]$_DFFE_PP_ to u_tap_dr.data[7]$_DFFE_PN0P_
   jlte_top_lp  hold/func/FF    +5.0 ps   u_attach1.cfg_data[13]$_DFF_P_ to u_fabport1.u_request.skid_data[0]$_DFF_P_
   jlte_top_lp  hold/func/SS    +24.7 ps  fab_rsp_data[372] to u_fabport5.down_data[12]$_DFF_P_
   jlte_top_lp  hold/shift/SS   +25.3 ps  u_fabport2.u_request.skid_data[8]$_DFF_P_ to u_attach2.cfg_data[20]$_DFF_P_

The worst setup path lies in the MBIST controller's compare, and the
worst hold path at FF runs from an attach stage's configuration register
into a fabric port stage's skid register. The histogram's adder, which
flat timing reads worst, stands at +49.5 ps or more here. The fabric inputs'
hold at FF is +6.0 ps in sign-off (``fab_rsp_valid[1]`` to
``u_fabport1.down_valid``), +8.1 ps in flat timing and +8.2 ps in the
flow's last session, so sign-off reads them 2.1 ps worse than the flow
with the budgets read on wires, against up to 4.9 ps from the router's
extraction (run ``timing-correlation``).

Excerpt of release 2.1's release run::

   PASS  slack        63 of 63 items passed, 248 s
   PASS  power        4 of 4 items passed, 498 s
   PASS  ir           2 of 2 items passed, 770 s
   PASS  drc          3 of 3 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1544 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS jlte_top_lp: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks of release 2.1
-------------------------

Every own check of the five releases passed. Those of release 2.1:

- Four-state reset check: RESET X CHECK PASS.
- Scan shift through every chain of both levels, two- and four-state:
  the tile's eight chains of 967 flip-flops and the top's eight of 8,587
  and 8,595, each inverting, with release 2.0's lengths and polarity.
- Cells and SLVT share at every stage: 26,797 placed cells, no SLVT cell.
- Clock report at SS: ``clk`` skew 46.1 ps over 6,136 registers, mean
  insertion 431.3 ps; ``aclk`` +6.8 ps from the core mean.
- Floorplan checks, SRAM bars (every bar of the four SRAMs has 14 vias)
  and the port list, equal to release 2.0's 41 ports.
- Flat timing with release 1.1's tile in all eight places::

     flat_timing: clk budgets from u_fabport2.down_data[10]$_DFF_P_/CLK, mean arrival of the top's 6141 registers 431.3 ps at slow
     setup slow wns     29.9 ps  tns        0.0 ps
     hold  slow wns     23.5 ps  tns        0.0 ps
     hold  fast wns      8.1 ps  tns        0.0 ps
     hold  fast from   fab_ inputs wns      8.1 ps

- IR hot spots and the sum of both levels at 1.25 times the virus load::

     VDD: worst 5.82 mV (0.924% of 0.63 V, 49% of the share of 1.9%) at u_sram3.u_ram (538.57, 83.18)
     VSS: worst 5.02 mV (0.796% of 0.63 V, 42% of the share of 1.9%) at u_sram0.u_ram (11.67, 82.80)
       u_sram3.u_ram (fakeram_256x64) pin at (538.57, 83.18): 5.822 mV, 0.163 mV under the hot-spot floor
       VDD worst of each level, top 5.82 mV + tile 1.26 mV: 7.08 mV, 1.12% (1.40% at 1.25 times)
       VSS worst of each level, top 5.02 mV + tile 1.08 mV: 6.09 mV, 0.97% (1.21% at 1.25 times)
     ir_hotspots: 0 misses: pass

  The worst drops lie at the SRAMs, whose power and grid release 2.0
  shares, and equal release 2.0's to 0.01 mV. Away from the SRAMs the
  median square reads 0.940 mV against release 2.0's 1.084 mV.

Hand-off
--------

``make handoff`` then ran in the clean build's folder, took 14 minutes
and exited 0. It gathered the 30 views of each of the five releases,
release 2.1's under ``build/handoff/release-2.1`` from this build's
layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, SDC for each mode, pin order, virus activity and IR maps marked as
estimates. Release 2.1's tile views are release 1.1's. Since the build's
last steps had redone the tile ECO's files, the hand-off redid the virus
activity runs and the ECO top's GDS merge from them; release 1.1's and
2.1's layouts still equal their digests after it.

CI (``.ci/run`` from a fresh clone with an empty HOME) passed at commit
8b35d0a in about 12 minutes, with the new lock check of ``jlte_top_lp``.
