Top SRAM grid at half the pitch
===============================

After the trial with the bump rows moved (record ``top-ir-bump-rows``), the
SRAMs' own part of the drop was traced in the current tables of the fourth
whole run (one row per grid segment and via, with its layer and current).
Over ``u_sram2`` the VDD current of 12.7 mA rises through the stack below.

.. table:: VDD grid over ``u_sram2`` in the fourth whole run

   ===========  ===========================  =====  ==================
   Layer        Shapes over the macro        Count  Largest current
   ===========  ===========================  =====  ==================
   M4 to M5     2-cut vias onto the M4 bars  220    0.143 mA
   M5 to M6     2-cut vias                   40     0.467 mA
   M6 to M7     28-cut vias                  20     0.709 mA
   M7           straps, 0.544 um             2      0.699 mA
   ===========  ===========================  =====  ==================

The analysis draws the macro's current from the middle of each M4 bar, at
x = 298.52 um, while the nearest M5 straps of the core grid cross the bars
at 296.14 and 300.46 um. With the bar's 0.096 um width at 0.487 ohm a square,
that stretch alone is 12.1 ohm, and the 0.195 mA in it drops 2.4 mV. The
M5 to M6 vias follow, with only two cuts each on 40 crossings per net, and
the M6 straps, which carry the current sideways from one or two M7 straps
per macro (``u_sram0`` and ``u_sram1`` have one). The rest, from the bumps
through M8 and M9, is the mesh part that the moved bump rows had lowered.

Fix
---

The SRAMs' macro grid got M5, M6 and M7 straps of its own, at half the
pitch of the core grid, with an M5 pair at the macro's centre (VSS at
8.18 um and VDD at 8.42 um from its lower left corner), and joins the core
grid's M8 directly. The power grid generator removes the core grid's M5 to
M7 straps over the macros. Over each SRAM the grid then has 385 vias onto
the bars (was 220), 133 to 140 M5 to M6 vias (40), 57 to 67 M6 to M7 vias
(20) and three M7 straps per net. The bump array stayed as in the
fourth run. The top was rebuilt from its synthesized netlist in a folder of
its own and checked with ``signoff run --only power,ir``.

The straps take more routing tracks over the macros, counted as the tracks
under the straps of one SRAM:

.. table:: Tracks under the straps over one SRAM

   =====  ============  ===========  ===============
   Layer  Track pitch   Core grid    SRAM grid
   =====  ============  ===========  ===============
   M5     0.048 um      20 (5.7%)    35 (10.1%)
   M6     0.064 um      90 (13.7%)   176 (26.7%)
   M7     0.064 um      34 (13.0%)   51 (19.5%)
   =====  ============  ===========  ===============

Result
------

.. table:: Top drop before and after the SRAM grid (estimates)

   ==============================  ====================  ====================
   Figure                          Fourth whole run      SRAM grid
   ==============================  ====================  ====================
   Worst drop VDD                  8.88 mV, u_sram2      6.83 mV, u_sram2
   Worst drop VSS                  7.82 mV, u_sram1      6.12 mV, u_sram1
   SRAM pins VDD, 0 to 3 (mV)      6.92 6.09 8.88 8.21   4.82 3.51 6.83 6.51
   SRAM pins VSS, 0 to 3 (mV)      7.59 7.82 4.85 6.00   5.73 6.12 2.48 4.11
   Median square VDD / VSS         1.163 / 0.958 mV      1.060 / 0.857 mV
   Hot spots VDD / VSS             5 / 3                 2 / 1
   Flow setup / hold, final        +25.2 / +5.8 ps       +5.3 / +4.1 ps
   Global route overflow           3                     1
   Router check in the flow        0                     0
   ==============================  ====================  ====================

The drop figures before are those of the fourth whole run. The flow's
figures before are those of the present build of the top, rebuilt since
with the new tile abstract (run ``top-abstract-keepout``), whose drop was
not analysed again.

::

   VDD: worst 6.83 mV (1.085% of 0.63 V, 57% of the share of 1.9%) at u_sram2.u_ram (298.52, 91.44)
     365 squares of 10 um, median 1.060 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 2 hot squares in 2 hot spots
   VSS: worst 6.12 mV (0.972% of 0.63 V, 51% of the share of 1.9%) at u_sram1.u_ram (251.72, 91.06)
     365 squares of 10 um, median 0.857 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 1 hot squares in 1 hot spots

The SRAM grid took 2.0 mV off the worst VDD pin and 1.7 mV off the worst
VSS pin, more than moving the bump rows did, and the clock buffers above
``u_sram3`` are no longer hot. The SRAM under a bump of its own net is now
at 3.5 mV (``u_sram1`` on VDD) and 2.5 mV (``u_sram2`` on VSS), which is
about what is left of the macro's own part. The three SRAMs still hot are
those whose nearest bump of that net is 50 um away, so the remaining drop
is the mesh's. The flow's setup slack fell to +5.3 ps, on a path from
``u_histogram.read_word[33]`` to ``u_feedback.bias_bin[2]`` above
``u_sram1``, whose capture clock arrives 76 ps before its launch clock, and
stayed met.

The hot-spot script took the tile's tables from run ``tile-ir-clock-straps``.
Routing checks, DRC and sign-off slack were not run on this layout, which
was not kept alone: the next step adds the moved bump rows to it (record
``top-ir-cluster``).
