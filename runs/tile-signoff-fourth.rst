Fourth whole sign-off of the tile
=================================

The routed tile of the hold-margin run (``7_final.def`` and ``jlte_tile.gds``,
unchanged since the third run) went through one whole sign-off run on 8
cores with the testbench of commit dac9745, which took about 12 minutes.
The third run had failed at ``test=mbist`` because the testbench was being
edited while that run read it. This run is the one that the top's levels
check reads (``build/signoff/jlte_tile``).

::

   SIGNOFF PASS jlte_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults

Figures
-------

The main figures equal those of the third run, since the layout is the same.

.. table:: Tile sign-off figures, fourth run

   ========================  =======================================
   Figure                    Value
   ========================  =======================================
   Setup / hold slack        +50.9 ps (SS) / +8.7 ps (FF)
   Power, virus, SS          2.67 mW
   Static drop               0.28% (1.74 mV, limit 0.5%)
   Clock skew, insertion     15.1 ps, 191 ps (SS)
   Router markers, DRC       0, 0
   Cells placed, cell area   22,807, 4,453.0 um2
   Utilization               62.1%
   Mutants                   27 of 30 caught, control 20 of 20
   Gate-level runs           22 of 22
   ========================  =======================================

Not closed
----------

Three mutants survive, within the bars. Each needs a sharper test:

::

   rtl/jlte_cfg_port.sv:118      bit 3 of LENGTH's reset value stuck at 0
   rtl/jlte_sequencer.sv:68      thread 2 word 8 kind bit 1 stuck at 1 in the load compare
   rtl/jlte_sequencer.sv:63      thread 0 word 4 kind bit 1 stuck at 0

Four more mutants ended the run at the watchdog, which counts as caught.
The testbench run ``+test=program`` of ``make sim`` is not in the sign-off
list of runs, so it did not count here.
