Top laid out with the narrowed spine stages
===========================================

The top was laid out from synthesis to GDS on the RTL that carries only the
used fabric fields through the spine and clears the TAP status synchronizer
with ``trst_n`` (run ``top-spine-fields``), at commit 3fa2830 with the tile
views of run ``tile-signoff-fourth``. The same layout also had the divider's
corrected trunk tap (run ``top-clock-divider``) and a tie cell for each load
of the tie net. It then went through one whole sign-off run on 8 cores
(``build/signoff/jlte_top.spine``), which took 26 minutes.

::

   SIGNOFF FAIL jlte_top (not signed off): 28 passed; failed: levels, record

Both failures were expected. The tile's own run predated the top RTL
change, which its testbench also reads, and the recorded figures were
those of the wider spine. Every check of the layout, timing, function,
crossings and structure passed, with the new ``[[allow]]`` entries for the
304 zero request bits and the 256 unread response bits.

.. table:: Top before and after the spine change

   =============================  ======================  ======================
   Figure                         top-signoff-fourth      jlte_top.spine
   =============================  ======================  ======================
   Synthesized cells (sign-off)   24,010                  20,301
   Cells placed (own count)       38,726                  30,221
   Flip-flops                     8,601                   6,890
   Hold buffers in the final DEF  1,273                   1,028
   Cell area                      6,015.9 um2             4,955.9 um2
   Setup slack, SS                +30.7 ps                +47.7 ps
   Hold slack, FF                 +1.7 ps                 +4.3 ps
   Power, virus, SS               59.85 mW                58.93 mW
   Static drop VDD / VSS          1.41% / 1.24%           1.41% / 1.24%
   Mutants, all / control         28 of 30 / 16 of 20     28 of 30 / 17 of 20
   =============================  ======================  ======================

The removed registers held constants or unread values behind clock gates
whose enables rarely fired, so power fell by less than 1 mW and the drop
at the SRAM cluster, which sets both rail figures, did not move.

Hold at FF
----------

The worst hold paths at FF are scan shift paths between neighbouring flops
of a chain (``SI`` pins, +4.5 ps in ``func`` and ``mbist``) and an AXI
address input in ``shift`` mode (+4.3 ps). The routed stage repairs hold to
a margin of 4 ps, so that margin sets the remaining slack. The fabric
response inputs, which set the +1.7 ps before, now carry only the 40 used
bits and are no longer the worst.
