Sign-off of the routed top
==========================

The routed top of the RTL revision with the pipelined histogram sum went
through sign-off twice: the slack, electrical and clock checks alone, then
a whole run. The tile's timing views came from the routed tile, with its
typical view written from the same database.

Slack, electrical and clocks
----------------------------

All three passed. Hold is thinnest at FF on the fabric response inputs,
whose minimum input delay is 0 from the mean clock:

::

   setup/func/SS    0.046837 ns, u_feedback.best_count[1] to u_feedback.bias_bin[1]
   hold/func/FF     0.00291 ns, fab_rsp_data[182] to u_fabport2.down_data[38]
   hold/shift/FF    0.00191 ns, fab_rsp_data[182] to u_fabport2.down_data[38]
   port_skew/func/SS/clk  0.011297 ns (at most 0.04715)
   slew/func/TT     26.81 ps (at most 60)

The flow's worst hold at FF was +4.3 ps, so sign-off's extraction reads a
few ps less on these ends.

Whole run
---------

::

   SIGNOFF FAIL jlte_top (not signed off): 22 passed; failed: design, mutants,
   gatesim, structure, routing, ir, levels, record

DRC, LVS, grid, placement, macros, parasitics, crossings and equivalence
passed, as did the bench (15 of 15) and coverage. The failures and their
causes:

===========  ===========================================================  ==========================================
check        seen                                                         cause and action
===========  ===========================================================  ==========================================
design       jlte_tile missing from the design's macros                   listed since
structure    10 unread inputs, axi_awaddr[1:0], axi_araddr[1:0] and the   the slave ignores them by its
             protection bits                                              specification; listed under [[allow]]
routing      16 Lef58EolKeepOut markers on M5, two at each tile's         the tile's abstract has an M5
             rst_n pin                                                    obstruction 7 nm past the pin shape
ir           VDD 3.94% (24.8 mV at u_sram2), VSS 3.36% (21.2 mV at        thin M8 and M9 mesh; the tiles
             u_sram1), limit 1.9%                                         count 0 W, having no power figure
levels       the tile's own run judged an older GDS                       the tile's whole run is to be repeated
gatesim      0 of 22 from the all-ones start: ERROR 2000 fabric: channel  a request leaves before reset acts,
             0 tag ff: tag reissued while its response is outstanding     as in the tile's run
mutants      all 83.3% (25 of 30, at least 85), control 65% (13 of 20)    survivors in feedback, histogram,
                                                                          regs and the sequencer
record       runs/signoff.csv has no row for jlte_top                     needs a run with --record
===========  ===========================================================  ==========================================

IR drop
-------

Sign-off put 38.6 mW on the top, 31.9 mW of it in the four SRAMs (the 5 mW
a macro that the limits add to the SRAM view's own 3 mW), and nothing in the
tiles, whose own run gave no power figure. The drop therefore sat on the
SRAM cluster, fed by one bump of each net:

::

   VDD: 856292 points, worst drop 24.82 mV (3.94% of 0.63 V, limit 1.9%)
      1     24.82   3.94    298.52     91.44  M1     u_sram2.u_ram
      2     22.68   3.60    321.27     91.44  M1     u_sram3.u_ram
      5     20.60   3.27    287.85     97.20  M1     rebuffer7237

The current tables showed up to 11.5 mA in a single M9 strap leaving the
VDD bump at x = 250 um, and the largest currents on M8 and M9. At 0.4 ohm a
square, an M9 strap 1.6 um wide has 6.3 ohm over one 25 um pitch, so the
mesh was the bottleneck. M8 and M9 now run at their largest width of 2 um
with a pair every 6.25 um, which keeps every bump over a pair, and the
feed points sit on every strap of the bump's net under its 16 um pad.

Second whole run
----------------

The top was rebuilt with the wider mesh from the floorplan on; placement
and the clock stage came out as before, and the routed top read +29.4 ps
of setup and +4.0 ps of hold in the flow, 10 ps less setup than with the
old mesh on the same feedback compare; the cause was not analysed. Design
and structure passed with the tile among the macros and the ignored AXI
inputs listed, and gatesim and mutants passed with the bench and RTL
revisions of the same hour:

::

   ir drop/VDD  1.3648 % (at most 1.9), 8.6 mV at u_sram2.u_ram (298.52, 91.44)
   ir drop/VSS  1.2129 % (at most 1.9), 7.64 mV at u_sram1.u_ram (251.72, 91.056)
   SIGNOFF FAIL jlte_top (not signed off): 27 passed; failed: routing, levels, record

.. table:: Top sign-off, first and second whole run

   =========================  ==============  ===============
   Figure                     First           Second
   =========================  ==============  ===============
   Setup slack, SS (ps)       +46.8           +36.7
   Hold slack, FF (ps)        +1.9            +2.9
   IR drop VDD / VSS (%)      3.94 / 3.36     1.36 / 1.21
   Router check markers       16              12
   Cells placed               42,610          42,183
   Cell area (um2)            6,154.3         6,123.5
   Checks failed              8               3
   =========================  ==============  ===============

The routing markers are the tile's (rst_n's obstruction in its abstract),
levels waits for the tile's own whole run on its current GDS, and record
for a run with --record. The IR figures are estimates: they rest on the
SRAM figure of 5 mW a macro added to the view's own, and count the tiles
at 0 W, since the tile's run gave no power figure. The drop inside the
tiles and the share of it that the tile's currents add to the top's
mesh were therefore not measured.
