Top SRAM grid with the bump rows moved
======================================

The SRAM grid at half the pitch (record ``top-ir-sram-grid``) left the
macro's own part of the drop at about 2.5 to 3.5 mV, and three SRAMs hot
whose nearest bump of one net was 50 um away. Moving the bump rows by half
a pitch (record ``top-ir-bump-rows``) brings a bump of each net within 33 um
of every SRAM, so both changes were made together:

::

   set bump_y0  [expr {($spine_bottom + $spine_top) / 2.0 + $bump_pitch / 2}]

The rows now stand 25 um above and below the middle of the spine, the die
takes 40 bumps instead of 33, and the floorplan prints 180 feed points per
net, which replace the 135 of ``signoff/jlte_top.toml``. The specification
(section 9.1) and the integration notes (section 8) state the new alignment.
The top was rebuilt from its synthesized netlist in a folder of its own and
checked with ``signoff run --only power,ir`` and, apart, with
``--only grid,routing,slack,electrical``. Both power runs counted each tile
at the 2.67 mW of the tile's own run.

Result
------

.. table:: Top drop before and after (estimates)

   ==============================  ====================  ====================  ====================
   Figure                          Fourth whole run      SRAM grid             SRAM grid, rows moved
   ==============================  ====================  ====================  ====================
   Worst drop VDD                  8.88 mV, u_sram2      6.83 mV, u_sram2      5.99 mV, clock buffer
   Worst drop VSS                  7.82 mV, u_sram1      6.12 mV, u_sram1      5.01 mV, clock buffer
   SRAM pins VDD, 0 to 3 (mV)      6.92 6.09 8.88 8.21   4.82 3.51 6.83 6.51   5.85 5.97 4.55 5.47
   SRAM pins VSS, 0 to 3 (mV)      7.59 7.82 4.85 6.00   5.73 6.12 2.48 4.11   4.84 4.04 4.18 4.83
   Median square VDD / VSS         1.163 / 0.958 mV      1.060 / 0.857 mV      0.882 / 0.708 mV
   Hot spots VDD / VSS             5 / 3                 2 / 1                 1 / 0
   Flow setup / hold, final        +25.2 / +5.8 ps       +5.3 / +4.1 ps        +5.3 / +4.1 ps
   Global route overflow           3                     1                     1
   Router check in the flow        0                     0                     0
   ==============================  ====================  ====================  ====================

The drop figures before are those of the fourth whole run, the flow's
figures those of the present build of the top, whose drop was not analysed
again. The hot-spot script took the tile's tables from run
``tile-ir-clock-straps``.

::

   VDD: worst 5.99 mV (0.950% of 0.63 V, 50% of the share of 1.9%) at clkbuf_leaf_7_clk (332.26, 76.68)
     365 squares of 10 um, median 0.882 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 1 hot squares in 1 hot spots
      1  x 330-340 um, y 70-80 um, 1 squares: 5.99 mV, 50% of the share, at FILLER_59_6126 (FILLER_ASAP7_75t_R, 332.15, 76.68)
         0.066 mW drawn: clock buffers 57%, flops 40%, logic 3%
   VSS: worst 5.01 mV (0.795% of 0.63 V, 42% of the share of 1.9%) at clkbuf_leaf_7_clk (332.26, 76.41)
     365 squares of 10 um, median 0.708 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 0 hot squares in 0 hot spots

No SRAM is hot on either rail, and the worst drop fell by a third on VDD
and by 36% on VSS. The worst SRAM pin, ``u_sram1`` on VDD at 5.97 mV, is
only 13 uV under the floor, so the SRAMs are cleared without margin. One
square east of ``u_sram3`` is hot on VDD, at 5.987 mV against the floor of
5.985 mV, while the spine's cells around the cluster have a median of
2.4 mV. The square draws little current (0.066 mW). Its cells stand at the
west end of the rows beside the macro, where the spine's M6 straps begin
1 um past the macro's edge. Before, those straps crossed the macro and took
current from an M7 strap over its east part (x = 327.46 um); that strap is
now replaced by the SRAM grid's own, which does not reach them, so they are
fed from the M7 strap at x = 338.26 um alone.

The loss of flow setup slack, from +25.2 to +5.3 ps, came with the SRAM
grid and lies on a path from ``u_histogram.read_word[33]`` to
``u_feedback.bias_bin[2]`` above ``u_sram1`` (record ``top-ir-sram-grid``).
Sign-off timing of this layout is given below.

Sign-off checks
---------------

``signoff run --only grid,routing,slack,electrical`` on this layout passed
all four checks:

::

   PASS  electrical   19 of 19 items passed, 223 s
   PASS  slack        63 of 63 items passed, 223 s
   PASS  grid         7 of 7 items passed, 226 s
   PASS  routing      6 of 6 items passed, 366 s

.. table:: Sign-off timing and routing, fourth whole run and this layout

   ==========================  ================  ===========
   Figure                      Fourth whole run  This layout
   ==========================  ================  ===========
   Setup slack, SS (ps)        +30.7             +16.7
   Hold slack, FF (ps)         +1.7              +3.3
   Router markers              0                 0
   Signal vias                                   305,635
   Signal wire length (um)                       397,317
   ==========================  ================  ===========

Clock buffers on the straps
---------------------------

In a further build the top's clock buffers were centred on M5 strap pairs
after timing repair, as in the tile (323 buffers moved by 0.99 um on
average, 138 left in place). The buffer of the hot square,
``clkbuf_leaf_7_clk``, was among those left in place, next to the row's end
cap. The SRAM pins came out as above to the hundredth of a millivolt, and
the square east of ``u_sram3`` rose to 6.02 mV, so the change does not reach
the cause and was not kept. That build's flow gave +27.9 / +4.4 ps, and its
sign-off checks passed (setup +32.3 ps, hold +2.0 ps, no router marker).

What is left
------------

The SRAMs are cleared, and the item stays pending for the square east of
``u_sram3`` at 5.99 mV. Its cause is the M7 feed that the spine's M6 straps
beside the macros lost. A fix would keep the core grid's M6 straps
continuous across the SRAMs, with the SRAM grid adding M5 and M7 straps
only, or would give those rows an M7 strap of their own at the macro's
edge. Neither was tried. DRC, LVS and flat timing were not run on either
layout.
