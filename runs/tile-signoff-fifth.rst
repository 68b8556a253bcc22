Fifth whole sign-off of the tile
================================

The tile with its clock buffers on the M5 strap pairs (run
``tile-ir-clock-straps``) and the wider pin windows of its abstract went
through one whole sign-off run on 8 cores at commit e698bb4, with the
testbench of the sharper mutant checks (run ``mutants-sharper``), which
the tile's testbench shares with the top. The run renewed
``runs/signoff.csv`` (``--record``) and took about 14 minutes.

::

   SIGNOFF PASS jlte_tile: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

.. table:: Tile sign-off figures, fifth run

   ========================  =======================================
   Figure                    Value
   ========================  =======================================
   Setup / hold slack        +51.0 ps (SS) / +8.7 ps (FF)
   Die area                  7,621.9 um2 (goal at most 7,622)
   Cells placed, cell area   22,891, 4,449.5 um2
   Utilization               62.1%
   Power, virus, SS          2.67 mW
   Static drop VDD / VSS     0.20% (1.26 mV) / 0.17% (1.08 mV)
   Clock skew, insertion     14.4 ps, 191 ps (SS)
   Router markers, DRC       0, 0
   Mutants                   30 of 30, control 20 of 20
   ========================  =======================================

The record check was not applicable, since the run wrote the figures that
it would compare. A run without ``--record`` between the sign-off tables of
the fourth run and this one had failed only that check, on the virus
window's start, which the testbench change moved from 3,395 to 3,480 ns.
