Clean build of four releases, with release 3.0 signed off
===========================================================

``make signoff`` ran once from a fresh clone of commit 879b4f2, with an
empty build folder and 8 threads for synthesis, layout and sign-off. It
built release 1.0's tile and its ECO, then the release 1.0 top with its
ECO, release 2.0's compact top and release 3.0's two levels side by side,
compared the layouts of all four releases with their recorded digests, ran
the whole sign-off of the seven configurations one after the other, the two
of release 3.0 as release runs (``--release``), then the own checks of the
four releases and their IR maps. It took 193 minutes and exited 0. By
the files' times, the layouts of all four releases took about 7 minutes,
the seven sign-off runs about 13, 31, 12, 29, 27, 13 and 28 minutes, and
the own checks and IR maps 33 minutes. Commit 879b4f2 differs from commit
0a3e0ae, whose top layout was checked singly after run
``clean-signoff-3.0``, only in documents, run records and an empty
``signoff/pending``.

Verdicts
--------

::

   layout_digest: all 8 files equal signoff/release-1.0.digests
   layout_digest: all 8 files equal signoff/release-1.1.digests
   layout_digest: all 4 files equal signoff/release-2.0.digests
   layout_digest: all 8 files equal signoff/release-3.0.digests
   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_tile_stop: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top_stop: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS jlte_top_compact: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS jlte_tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS jlte_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Releases 1.0, 1.1 and 2.0 gave the figures of run ``clean-signoff-2.0``
again. Release 3.0 is signed off: both release runs pass with nothing
pending.

Release 3.0's sign-off figures
------------------------------

From the two release runs' reports (``report.json``):

==================================  ==================================  ==================================
figure                              ``jlte_tile_1200``                  ``jlte_top_1200``
==================================  ==================================  ==================================
setup at SS, worst of every mode    +34.3 ps                            +30.8 ps
hold at FF, worst of every mode     +5.7 ps                             +6.9 ps
hold at SS                          +31.4 ps                            +17.1 ps
cells placed                        22,748                              27,501 own
die                                 7,621.9 um2                         91,371 um2
virus power at SS                   3.07 mW, leakage 3.5%               66.30 mW, leakage 1.0% (estimate)
static IR at the virus load         0.22% VDD, 0.17% VSS                0.90% VDD, 0.73% VSS (estimate)
line and branch coverage            100%, 100%                          99.7%, 99.2%
mutants, all and control            29 of 30, 20 of 20                  30 of 30, 18 of 20
bench and gate-level runs           12, 24                              12, 24
DRC markers judged                  0                                   0
==================================  ==================================  ==================================

The worst paths of the release runs::

   jlte_tile_1200  setup/func/SS  +34.3 ps  u_cfg_port.run_start$_SDFF_PP0_/QN to u_tile_control.iteration_next[47]$_DFFE_PP_/D
   jlte_tile_1200  hold/func/FF   +5.7 ps   scan_in[3] to u_cam.g_entry[13].bin_q[1]$_DFF_P_/SI
   jlte_top_1200   setup/func/SS  +30.8 ps  fab_req_ready[2] to u_fabport2.u_request.skid_valid$_DFF_P_/D
   jlte_top_1200   hold/shift/FF  +6.9 ps   fab_rsp_data[202] to u_fabport2.down_data[26]$_DFF_P_/D
   jlte_top_1200   hold/func/FF   +7.6 ps   fab_rsp_data[202] to u_fabport2.down_data[26]$_DFF_P_/D

The worst paths before closure, at placement, are in run
``grade-1200-first``.

Excerpt of the top's release run::

   PASS  slack        63 of 63 items passed, 310 s
   PASS  ir           2 of 2 items passed, 840 s
           note: static, with ideal supplies: VDD at the 198 points of power.sources; VSS at the 198 points of power.sources
   PASS  drc          3 of 3 items passed, 1676 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 191 of the die's 952 windows; --seed draws others
           note: 212970 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS jlte_top_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The DRC check found no marker of rule M7.W.2, which had 23 in run
``clean-signoff-3.0`` on the then 0.800 um M7 straps. The record check
passed with the recorded wire length renewed after that run (4.311e+05 um
here). The run's virus power, 66.30 mW, is lower than the 66.45 mW of run
``clean-signoff-3.0``'s layout, within the record's bound; the recorded
figure in ``runs/signoff.csv`` is renewed to this run's value.

Hold buffers
------------

Counted by instance name in the final netlists: release 3.0's top holds
2,079 hold buffers and release 2.0's 2,814. The layout of run
``clean-signoff-3.0``, with 0.800 um M7 SRAM straps, held 1,558. By the
flow's logs, the hold repairs inserted:

==============  ======================  ====================
stage           run clean-signoff-3.0   this run
==============  ======================  ====================
clock tree      107 + 1,150             122 + 1,309
global route    23 + 1 + 159 + 53       53 + 16 + 380 + 634
route           11 + 54                 4 + 10
==============  ======================  ====================

At global route, this run's pass of setup and hold repair inserted 53,
16 and 380 hold buffers and was then taken back by the router, since timed
in full it had left setup at +19.3 ps from +22.0 ps. The hold repair that
follows then found 452 failing ends and padded them with 634 buffers. In
run ``clean-signoff-3.0`` the same pass was kept. Global route also began
from hold 8.3 ps worse at FF (-19.7 ps against -11.4 ps), after the clock
tree's repair had inserted 1,431 buffers against 1,257. Together these
give the 521 more buffers. The releases
document lists it as a weakness.

Own checks of release 3.0
-------------------------

Every own check of the four releases passed. Those of release 3.0:

- Four-state reset check: RESET X CHECK PASS.
- Scan shift through every chain of both levels, two- and four-state:
  the tile's eight chains of 967 flip-flops and the top's eight of 8,595,
  each inverting.
- Cells and SLVT share at every stage: no SLVT cell in either level.
- Clock report at SS: ``clk`` skew 26.6 ps, mean insertion 395.7 ps;
  ``aclk`` mean 421.2 ps, +25.5 ps from the core mean; tile skew 17.0 ps.
- Floorplan: channels 9.9 um, the spine 45.63 um, the four SRAMs and every
  attach band's registers in place, no standard cell over a tile.
- SRAM bars: every bar of the four SRAMs has 14 vias.
- Port list equal to release 2.0's (41 ports).
- Flat timing with release 3.0's tile in all eight places::

     flat_timing: clk budgets from ..., mean arrival of the top's 6141 registers 395.7 ps at slow
     flat_timing: aclk budgets from ..., mean arrival of the top's 746 registers 421.2 ps at slow
     setup slow wns     28.7 ps  tns        0.0 ps
     hold  slow wns     13.9 ps  tns        0.0 ps
     hold  fast wns      8.1 ps  tns        0.0 ps
     hold  fast from   fab_ inputs wns     11.4 ps
     flat_timing: pass

- IR hot spots and the sum of both levels at 1.25 times the virus load::

     VDD: worst 5.65 mV (0.896% of 0.63 V, 47% of the share of 1.9%) at u_sram3.u_ram (538.57, 83.18)
       u_sram3.u_ram (fakeram_256x64) pin at (538.57, 83.18): 5.645 mV, 0.340 mV under the hot-spot floor
     VDD worst of each level, top 5.65 mV + tile 1.36 mV: 7.00 mV, 1.11% (1.39% at 1.25 times)
     VSS worst of each level, top 4.60 mV + tile 1.10 mV: 5.70 mV, 0.91% (1.13% at 1.25 times)
     ir_hotspots: 0 misses: pass

  The worst SRAM pin, at ``u_sram3``, reads 5.65 mV in this whole run,
  against 5.47 mV in the run of the power and IR checks alone after run
  ``clean-signoff-3.0``, which left out the tiles' power.

Hand-off
--------

``make handoff`` then ran in the clean build's folder, took 16 minutes
and exited 0. It gathered the 30 views of each of the four releases,
release 3.0's under ``build/handoff/release-3.0`` from this build's
layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, SDC for each mode, pin order, virus activity and IR maps marked as
estimates. ``make pictures-1200`` in the same folder drew release 3.0's two
layout pictures equal byte for byte to those committed in ``doc/images``.

Tool guidance read again
------------------------

The sign-off command's closing notes (version 1.6d) ask that a block's
timing views be written in one session a corner, and from constraints
without driving cells. ``flow/common/views.tcl`` writes each corner's view
in a session of its own, and ``constraints/jlte_top_views.sdc`` and
``constraints/jlte_tile_views.sdc`` give no driving cell, so nothing was
changed. ``signoff/pending`` holds no row whose reason starts with
``tool:`` to try again.
