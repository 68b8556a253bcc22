Top bump rows moved by half a pitch
===================================

The top's hot spots of the fourth whole run are the four SRAMs and a square
of clock buffers above ``u_sram3`` (record ``ir-hotspots-first``). The bump
array had a row through the middle of the spine, so each SRAM stood under
one bump of one net, with the nearest bump of the other net 50 um away.

In a trial the bump rows were moved up by half the 50 um pitch, one line in
the top's power grid script::

   set bump_y0  [expr {($spine_bottom + $spine_top) / 2.0 + $bump_pitch / 2}]

Rows then stand 25 um above and below the middle of the spine, just past
the SRAMs' top and bottom edges, and since the array alternates, every
column has a VDD bump on one side of the cluster and a VSS bump on the
other. The die also takes a fourth row, 40 bumps instead of 33, and the
floorplan printed 180 feed points per net for sign-off instead of 135. The
top was rebuilt from its synthesized netlist in a folder of its own with
the tile's views of its fourth whole run, and checked with
``signoff run --only power,ir`` on a copy of its configuration that holds
the new feed points. The flow's timing at the final stage equalled that of
run ``top-abstract-keepout``, since only M8 and M9 changed.

.. table:: Top drop before and after moving the bump rows (estimates)

   ==============================  ====================  ====================
   Figure                          Fourth whole run      Rows moved
   ==============================  ====================  ====================
   Worst drop VDD                  8.88 mV, u_sram2      7.84 mV, u_sram1
   Worst drop VSS                  7.82 mV, u_sram1      6.85 mV, u_sram3
   SRAM pins VDD, 0 to 3 (mV)      6.92 6.09 8.88 8.21   7.82 7.84 7.29 7.47
   SRAM pins VSS, 0 to 3 (mV)      7.59 7.82 4.85 6.00   6.84 6.36 6.53 6.85
   Median square VDD / VSS         1.163 / 0.958 mV      0.931 / 0.819 mV
   Hot spots VDD / VSS             5 / 3                 4 / 4
   Worst tile, top drop VDD / VSS  3.55 / 3.16 mV        2.77 / 2.56 mV
   Flow setup / hold, final        +23.5 / +4.8 ps       +23.5 / +4.8 ps
   ==============================  ====================  ====================

The move evens out the four SRAMs and lowers the worst drop by 12% on both
rails, and the clock buffers above ``u_sram3`` are no longer hot. The SRAMs
remain hot, 0.4 to 1.9 mV over the floor of 5.99 mV, so the change alone
does not clear them. It was not committed, because the top's layout is
being rebuilt at the same time. Routing checks, DRC and slack were not run
on the trial.

The same layout was checked once more with the SRAM power at the
specification's 5 mW in all, 2.02 mW added to the view's 2.98 mW, from a
copy of the configuration that does not include the locked limits. The
worst drop was then 5.06 mV on VDD at ``u_sram1`` and 4.40 mV on VSS at
``u_sram3``, with no hot spot (block power 47.9 mW, estimate). The locked
limits add the whole 5 mW to the view, so sign-off counts 8 mW per SRAM;
with that figure the moved rows leave the SRAMs hot, and with the
specification's 5 mW they clear them.
