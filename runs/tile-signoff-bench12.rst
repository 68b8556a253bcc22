Whole sign-off of the tile with twelve testbench runs
=====================================================

The routed tile of the fourth run (``7_final.def`` and ``jlte_tile.gds``,
unchanged) went through one whole sign-off run on 6 cores at commit 45f2301,
with the twelve testbench runs of the sign-off list, ``+test=program``
included, and with the locked limits that carry the outline goal. The run
took about 13 minutes and wrote ``build/signoff/jlte_tile.bench12``.

::

   SIGNOFF PASS jlte_tile: 28 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults

Figures
-------

The layout figures equal those of the fourth run. The mutant scores and the
new outline goal differ.

.. table:: Tile sign-off figures, twelve testbench runs

   ========================  =======================================
   Figure                    Value
   ========================  =======================================
   Setup / hold slack        +50.9 ps (SS) / +8.7 ps (FF)
   Die area                  7,621.9 um2 (goal at most 7,622)
   Power, virus, SS          2.67 mW
   Mutants                   30 of 30 caught, control 20 of 20
   Gate-level runs           24 of 24
   Testbench runs            12 of 12 on RTL
   ========================  =======================================

The three mutants that survived the fourth run (the reset value of LENGTH
and two kind bits in the sequencer's program compare) are caught by
``+test=program``, whose program images give every thread each kind of
operation at each index, with lengths of 8 to 16 written also as 16 to 31.
