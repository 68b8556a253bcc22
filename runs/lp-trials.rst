Release 2.1 trials: clock tree, recovery and hold repeat
=========================================================

Release 2.1 lays out release 2.0's compact top again for less power. The
ideas were judged at the clock tree stage and on routed layouts by an
estimate of the top's own power, and the layout that the estimate favoured
was then measured by a whole sign-off run. The estimate summed the cells'
power in a router session on the stage's parasitics, with the switching
activity of release 2.0's virus run in build ``clean-signoff-3.0b``. On
release 2.0's final layout it read 5.243 mW against sign-off's 5.199 mW.
The session script was a scratch file and is not part of the project.
Every trial started from release 2.0's placement, which release 2.1
keeps: its floorplan and placed DEF were equal to release 2.0's byte for
byte.

Clock tree
----------

Release 2.0's tree is built of LVT ``BUFx12f`` buffers, and its leaves aim
at the builder's own slew of 37.5 ps at the registers. The trials changed
the cells and the slew aim (``set_max_transition -clock_path``, which the
builder caps at twice the libraries' pace). The table gives the estimate
after the clock tree stage's repair, with placement parasitics.

.. table:: Clock tree trials at the clock tree stage (estimates)

   =========  =====================  ==========  =======  ==========  ============  ========
   trial      cells                  aim (ps)    own mW   clock mW    hold buffers  setup ps
   =========  =====================  ==========  =======  ==========  ============  ========
   2.0        ``BUFx12f`` LVT        37.5        5.255    2.098       1,301         26.0
   t1         ``BUFx12f`` LVT        38.5        5.548    2.467       1,282         38.5
   t2         ``BUFx12f`` LVT        46.2        5.256    2.186       1,012         30.3
   t3         4 sizes LVT            38.5        5.154    2.067       1,187         34.5
   lp1        4 sizes RVT            37.5        5.031    1.909       2,099         7.3
   t4         4 sizes RVT            42.3        4.999    1.916       1,464         36.6
   =========  =====================  ==========  =======  ==========  ============  ========

The four sizes are ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and ``BUFx12f``. A
slower aim alone does not pay with large leaf buffers, since the builder
then draws more levels. Regular threshold buffers of four sizes save
about 0.18 mW, nearly all internal power of the buffers, while the
switching power into the clock nets stays at about 1.18 mW. Trial lp1's
tree came 7 ps short of setup and padded 800 more ends for hold, which
trial t4's slower aim did not. Release 2.1 takes t4's values.

Recovery after the route
------------------------

The recovery (``repair_timing -recover_power``) was first tried on release
2.0's routed database. With a setup margin of 25 ps it resized 2,325
cells, left four ends under the margin (worst 22.6 ps) and was taken back
whole, also at 50% of the paths and without the repair's last steps. With
35 ps it resized 2,798 cells, kept setup at 35.0 ps and lowered the
estimate from 5.243 to 5.149 mW, mostly by smaller output buffers and
flip-flops.

Whole flows
-----------

The table gives three whole flows with the clock tree of t4. Cells and
hold buffers are counted in the final DEF, and the slacks are the flow's
final session's, setup at SS and hold at FF.

.. table:: Release 2.1 flows (estimates but the sign-off row)

   ======  ==========================================  =======  ======  ============  ===========
   flow    steps                                       own mW   cells   hold buffers  slack ps
   ======  ==========================================  =======  ======  ============  ===========
   2.0     release 2.0, 14 ps repeat                   5.243    27,688  2,814         +57.4/+14.0
   lp2     20 ps setup on global routes, no repeat     4.946    26,786  1,822         +42.0/+4.3
   lp3     lp2 and recovery to 35 ps                   4.926    26,788  1,822         +36.4/+4.2
   lp4     lp3 with recovery to 30 ps, budgets read    4.928    26,796  1,832         +30.5/+8.1
           on wires and an 8 ps repeat
   lp5     lp4 with recovery to 45 ps                  4.928    26,797  1,832         +44.7/+8.2
   ======  ==========================================  =======  ======  ============  ===========

On global routes the pass of setup and hold repair kept 29.8 ps of setup
in every flow and was not taken back. In lp3 the recovery resized 2,495
cells, 1,988 of them down and 432 from LVT to RVT, in lp4 2,353, 1,922
down and 398 to RVT, and in lp5 2,422, 1,946 down, 108 up and 368 to RVT.
The 8 ps repeat added 12 hold buffers. The recovery's margin hardly moves
the estimate, since the power lies in cells far from the worst paths.

Sign-off and flat timing
------------------------

Layout lp3 was signed off whole (run ``lp-first-signoff``, before the
record had rows for it). Its own power was 4.869 mW against the goal of
4.94 mW, 1.2% under the estimate of 4.926 mW, and one top run peaked at
14.7 GB of memory. It failed the hold goal at +1.8 ps at FF, which the
budgets read on wires and the 8 ps repeat of lp4 mend: sign-off's timing
checks of lp4 read +35.7 ps setup at SS and +5.0 ps hold at FF before
its run was stopped.

Flat timing then read lp4's worst path at +9.3 ps, under the 15 ps floor,
where the flow's last session read +30.5 ps:

::

   setup slow wns      9.3 ps  tns        0.0 ps
   hold  fast wns      8.0 ps  tns        0.0 ps
   MISS setup at slow misses by -5.7 ps

The path runs from ``u_histogram.tile_count[135]`` through the adder to
``u_histogram.g_total[4].ring[85]``. Both sessions read the same SPEF and
give the same clock arrivals and cell loads, but flat timing, which
links the Verilog netlist, reads 23.5 ps more wire delay on the path than
the flow's session on the database, 12 ps of it on the flip-flop's output
net. Release 2.0 shows the same gap (+29.9 ps flat against +57.4 ps in the
flow). Layout lp5 therefore stops the recovery at 45 ps, the floor plus
the 27.5 ps of release 2.0's gap, rounded up, and flat timing reads it at
+29.9 ps setup and +8.1 ps hold. Layout lp5 is release 2.1's layout (run
``release-2.1-first``).

Not done
--------

The trials were judged by the estimate, and only lp3 and lp4 were signed
off, lp4 only up to its timing checks. No other clock tree cells, no
change of the skew limit and no other recovery margin than 25, 30, 35 and
45 ps were tried. The cause of the wire delay that flat timing adds was
not traced beyond the comparison above. The trials ran beside
other jobs at 3 to 8 threads, so their layouts are not those that make
builds, except lp4, whose files equal those of a build from an empty
folder.
