Third whole sign-off of the top
===============================

The top, rebuilt from the floorplan with the tile abstract that keeps its
pins clear of obstructions (see the run on the abstract keep-out), went
through one whole sign-off run on 8 cores after the tile's own whole run on
the GDS that the top merges. The run took 33 minutes.

::

   SIGNOFF OPEN jlte_top (not signed off): 28 passed; open: levels, record;
   not applicable: frozen, antenna, rebuilt, faults

Every check of the layout, timing, function and drop passed. The two open
items stand in the pending file:

::

   OPEN  levels       fail jlte_tile: build/signoff/jlte_tile/report.json says FAIL
   OPEN  record       error run: runs/signoff.csv has no row for jlte_top

The levels check takes the tile as signed off only when the tile's own run
says PASS, and that run failed at the testbench run ``test=mbist`` (see the
third sign-off of the tile). The record check needed a first row of the
top's figures. A run of the checks that give them (bench, size, placement,
routing, power, slack, constrained and exceptions) with ``--record`` then
wrote 16 figures for the top, each equal to this run's, and its record check
failed only on the pending row for the missing record, which was removed.

Timing and drop
---------------

Setup is thinnest on the histogram sum and hold on the fabric response
inputs, whose minimum input delay is 0 from the mean clock:

::

   setup/func/SS    0.030691 ns, u_histogram.g_total[7].ring[6] to u_histogram.g_total[7].ring[94]
   hold/func/FF     0.001733 ns, fab_rsp_data[172] to u_fabport2.down_data[28]
   hold/shift/FF    0.002555 ns, fab_rsp_data[172] to u_fabport2.down_data[28]
   port_skew/func/SS/clk  0.015382 ns (at most 0.04715)
   ir drop/VDD      1.4095 % (at most 1.9), 8.88 mV at u_sram2.u_ram (298.52, 91.44)
   ir drop/VSS      1.2414 % (at most 1.9), 7.82 mV at u_sram1.u_ram (251.72, 91.056)

Each tile now counts with the 2.67 mW of its own run, so the top's drop
includes the tiles' currents in the mesh. The drop inside a tile comes on
top of the top's drop from the bumps, as the following table shows at the
virus load, against the 2.4% that the 3% limit at 1.25 times that load
allows.

.. table:: Static drop of both levels at the virus load

   =======  ===========  ===========  ===========
   Rail     Tile         Top          Sum
   =======  ===========  ===========  ===========
   VDD      0.22%        1.41%        1.63%
   VSS      0.28%        1.24%        1.52%
   =======  ===========  ===========  ===========

The drop figures are estimates: the SRAMs count with the 5 mW a macro of
the specification, on top of their typical view's own power.

Before and after
----------------

The table below compares the second whole run with this one.

.. table:: Top sign-off, second and third whole run

   =========================  ==============  ===============
   Figure                     Second          Third
   =========================  ==============  ===============
   Setup slack, SS (ps)       +36.7           +30.7
   Hold slack, FF (ps)        +2.9            +1.7
   IR drop VDD / VSS (%)      1.36 / 1.21     1.41 / 1.24
   Tiles' power (mW each)     0               2.67
   Total power, virus (mW)    38.6            59.9
   Router check markers       12              0
   Cells placed               42,183          41,203
   Cell area (um2)            6,123.5         6,015.9
   Checks failed or open      3               2
   =========================  ==============  ===============

The testbench check passed all 15 items and the gate-level simulation all 22 at
this run; mutants caught 28 of 30 (93.3%) and 15 of 20 in control logic
(75%). Flat timing with the tile's netlist and parasitics passed at +23.5 ps
of setup and +4.8 ps of hold. Hold at FF has 1.7 ps left on the fabric
response inputs, which is thin but met. The flow's worst hold at FF was
+4.8 ps on an AXI input, so sign-off reads the fabric response ends a few
ps tighter than the flow does, as at the earlier runs.
