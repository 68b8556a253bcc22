Fourth whole sign-off of the top
================================

The routed top of the abstract keep-out run (unchanged since the third whole
run) went through one whole sign-off run on 8 cores after the tile's fourth
whole run had passed on the GDS that the top merges. The run took about 27
minutes, most of it in mutants and DRC.

::

   SIGNOFF PASS jlte_top: 30 passed; not applicable: frozen, antenna,
   rebuilt, faults

The levels check found the tile's own run passing on the same GDS and RTL,
and the record check found every figure within 2% of runs/signoff.csv.

.. table:: Top sign-off figures, fourth run

   ========================  ===============================================
   Figure                    Value
   ========================  ===============================================
   Setup / hold slack        +30.7 ps (SS) / +1.7 ps (FF)
   Port skew                 15.8 ps (clk)
   Power, virus, SS          59.9 mW, each tile at 2.67 mW (estimate)
   Static drop               1.41% VDD (limit 1.9%, estimate)
   Router markers, DRC       0, 0
   Cells placed, cell area   41,203, 6,015.9 um2
   Mutants                   28 of 30 caught (one replaced as equivalent),
                             control 16 of 20
   Gate-level runs           22 of 22
   ========================  ===============================================

Not closed
----------

Four control mutants and two others survive, within the bars; they need
sharper tests. The hold slack of +1.7 ps at FF on the fabric response
inputs is met but thin. The drop figures rest on the specification's 5 mW
per SRAM, which the locked limit adds to the SRAM view's own power.
