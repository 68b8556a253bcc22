Tile clock buffers centred on the M5 straps
===========================================

The hot spot rule of the specification (section 9.3) found one hot spot in
the tile's fourth whole sign-off run, on VSS in the square x 10 to 20 um,
y 10 to 20 um, over the sequencers of threads 2 and 3::

   VSS: worst 1.74 mV (0.276% of 0.63 V, 55% of the share of 0.5%) at clkbuf_leaf_29_clk (12.15, 17.82)
     78 squares of 10 um, median 0.741 mV, hot from 1.575 mV (the larger of 2 x median and 0.5 x share): 1 hot squares in 1 hot spots
      1  x 10-20 um, y 10-20 um, 1 squares: 1.74 mV, 55% of the share, at clkbuf_leaf_29_clk (BUFx12f_ASAP7_75t_L, 12.15, 17.82)
         0.103 mW drawn: clock buffers 63%, flops 25%, logic 12%

Two of the clock tree's BUFx12f buffers stood in adjacent rows on the same
VSS rail: the leaf buffer ``clkbuf_leaf_29_clk`` (21.3 uW) and the branch
buffer ``clkbuf_4_2__f_clk`` (9.9 uW), whose pins lay 1.2 um east of the
nearest M5 strap pair (VSS at 10.80 um, VDD at 11.04 um). Their 50 uA ran
along the 18 nm M1 and M2 rails to the via stacks at that pair. The M5 and
M6 straps themselves were not the cause, since the squares beside it
stayed at 1.11 mV or less. The CAM's worst square (x 60 to 70 um, y 20 to 30 um)
was at 1.41 mV on VSS, 45% of the share and 1.9 times the median, so it
was not hot, and its drop also came from a leaf clock buffer
(``clkbuf_leaf_35_clk``).

The clock tree stage now centres every clock buffer (``clkbuf_*``) on the
nearest M5 strap pair in its own row, after timing repair and before
detailed placement, which sees the buffers as FIRM. Of 339 buffers, 313
moved, by 1.08 um on average, and 26 stayed because a tap or another
buffer held the spot. No strap, via or pin changed, so the grid takes no
more tracks anywhere, and the signal wire in the 5.4 um next to the north
edge stayed within 1.5% on every layer (M3 1,827 against 1,834 um, M5 275
against 274 um).

The tile was rebuilt from synthesis in a folder of its own and checked with
``signoff run --only power,ir`` and ``--only slack,clocks,electrical,placement,routing``
on its final DEF. The unchanged flow, rebuilt the same way, gave a DEF
equal byte for byte to the one that the fourth whole run signed off.

.. table:: Tile before and after centring the clock buffers

   ===============================  ====================  ===================
   Figure                           Fourth whole run      Buffers on straps
   ===============================  ====================  ===================
   Worst drop VDD                   1.38 mV (0.220%)      1.26 mV (0.200%)
   Worst drop VSS                   1.74 mV (0.276%)      1.08 mV (0.171%)
   Median square VDD / VSS          0.676 / 0.741 mV      0.558 / 0.540 mV
   CAM's worst square VDD / VSS     1.06 / 1.41 mV        0.75 / 0.69 mV
   Hot spots                        1 (VSS)               0
   Power, virus, SS                 2.670 mW              2.672 mW
   Flow setup / hold, clock tree    +32.0 / +10.0 ps      +25.9 / +6.5 ps
   Flow setup / hold, final         +41.3 / +8.9 ps       +48.6 / +9.0 ps
   Sign-off setup (SS) / hold (FF)  +50.9 / +8.7 ps       +51.0 / +8.7 ps
   Clock skew, insertion (SS)       15.1 ps, 191 ps       14.4 ps, 191 ps
   Cells placed, cell area          22,807, 4,453.0 um2   22,891, 4,449.5 um2
   Router violations                0                     0
   ===============================  ====================  ===================

The worst VDD point is now ``clkbuf_leaf_20_clk`` at (110.27, 28.35) over the
bin counters, at 40% of the share and 2.3 times the median, below half the
share. The drop figures of the new tile were not made by a whole run, and
the top has not yet been rebuilt with the tile's new views and GDS, so its
levels check will need both whole runs again.
