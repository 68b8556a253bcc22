IR hot spots of the fourth whole runs
=====================================

The hot spot rule of the specification (section 9.3) was applied to the
voltage tables of the fourth whole sign-off runs of both levels with
``make ir-hotspots BLOCK=jlte_tile`` and ``BLOCK=jlte_top``. Both failed,
with one hot spot in the tile and eight at the top. The top's figures are
estimates, since each SRAM counts with its view's 2.98 mW plus the 5 mW of
the locked limits.

::

   VSS: worst 1.74 mV (0.276% of 0.63 V, 55% of the share of 0.5%) at clkbuf_leaf_29_clk (12.15, 17.82)
     78 squares of 10 um, median 0.741 mV, hot from 1.575 mV (the larger of 2 x median and 0.5 x share): 1 hot squares in 1 hot spots

   VDD: worst 8.88 mV (1.410% of 0.63 V, 74% of the share of 1.9%) at u_sram2.u_ram (298.52, 91.44)
     365 squares of 10 um, median 1.163 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 6 hot squares in 5 hot spots
   VSS: worst 7.82 mV (1.241% of 0.63 V, 65% of the share of 1.9%) at u_sram1.u_ram (251.72, 91.06)
     365 squares of 10 um, median 0.958 mV, hot from 5.985 mV (the larger of 2 x median and 0.5 x share): 3 hot squares in 3 hot spots

The tile's hot spot and its clearing are in run ``tile-ir-clock-straps``.
At the top, seven of the eight hot spots are the four SRAMs themselves and
the eighth is a square of clock buffers and logic just above ``u_sram3``.
The spine's cells around the cluster sit at 4 to 6 mV, against a median of
1.2 mV, and the SRAM pins 2 to 3 mV above them. Most of the drop is
therefore the cluster's 32 mW spreading through the M8 and M9 mesh from the
bumps, and the rest is the step from the M5 to M7 straps into the SRAMs' M4
bars. Each SRAM stood under one bump of one net: ``u_sram1`` under a VDD
bump and ``u_sram2`` under a VSS bump, so that each had its other net's
nearest bump 50 um away, and the outer SRAMs were 20 to 25 um off both.

The sum of both levels per rail stays within the specification's 2.4% at
the virus load, even where the worst spots of both levels are added.

.. table:: Drop of both levels per rail, at the virus load

   ====  ================================  ==========================  ======
   rail  where                             top + tile                  sum
   ====  ================================  ==========================  ======
   VDD   at the worst tile, ``u_tile2``    3.55 + 1.38 mV              0.78%
   VDD   worst of each level               8.88 + 1.38 mV              1.63%
   VSS   at the worst tile, ``u_tile1``    3.16 + 1.74 mV              0.78%
   VSS   worst of each level               7.82 + 1.74 mV              1.52%
   ====  ================================  ==========================  ======

The script was seen to fail on the bad input ``tests/cases/ir_unreadable``,
whose VDD table has a row without a voltage::

   ir_hotspots: tests/cases/ir_unreadable/ir/VDD.voltage.csv line 3 is not numeric: ['_10001_', 'VDD', 'M1', '14.2000', '18.0900', '']

A missing folder failed the same way, on its missing power table.
