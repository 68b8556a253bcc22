Top: no cells beside the outer SRAMs' edges
===========================================

The one hot spot left after run ``top-ir-cluster`` was a VDD square east of
``u_sram3`` at 5.99 mV against the floor of 5.985 mV. Its cells sat at the
row ends between the macro's edge and the first M7 pair east of it. The
SRAM grid replaces the core grid's M5 to M7 over each SRAM, so the core M6
straps there stop at the edge and take their current from that one pair.

The floorplan now places a placement blockage from the row end caps at
each outer SRAM's halo to the first M7 pair beyond it, over the SRAM's
height and two rows more: 331.78 to 338.26 um east of ``u_sram3`` and
218.59 down to 210.22 um west of ``u_sram0``. The pins of both SRAMs face
the cluster's centre, so no routing crosses these stretches. The top was
laid out again at commit 03c0763 plus this change and checked with
``signoff run --only power,ir`` (``build/signoff/top_a5``) and
``make top-ir-hotspots``.

::

   VDD: worst 5.98 mV (0.949% of 0.63 V, 50% of the share of 1.9%) at u_sram1.u_ram
     365 squares of 10 um, median 0.902 mV, hot from 5.985 mV: 0 hot squares
   VSS: worst 4.85 mV (0.770% of 0.63 V, 41% of the share of 1.9%) at u_sram0.u_ram
     365 squares of 10 um, median 0.709 mV, hot from 5.985 mV: 0 hot squares
   VDD worst of each level, top 5.98 mV + tile 1.26 mV: 7.24 mV, 1.15% (1.44% at 1.25 times)
   VSS worst of each level, top 4.85 mV + tile 1.08 mV: 5.93 mV, 0.94% (1.18% at 1.25 times)

.. table:: Top drop and timing before and after (estimates for the drop)

   ==========================  ================  ================
   Figure                      top-ir-cluster    this layout
   ==========================  ================  ================
   Worst drop VDD              5.99 mV           5.98 mV
   Worst drop VSS              5.01 mV           4.85 mV
   Hot squares VDD / VSS       1 / 0             0 / 0
   Flow setup / hold           +5.3 / +4.1 ps    +18.3 / +4.1 ps
   Router markers              0                 0
   ==========================  ================  ================

No hot spot is left, but the worst VDD figure, at ``u_sram1``'s supply
pins, stands only 5 uV under the floor. It is set by the SRAM power that the
locked limit adds to the view's own (about 8 mW per SRAM where the
requirements give 5 mW), so the margin is thin on the high side of the
estimate. The change takes no routing tracks. The full sign-off of this
layout follows in the whole runs.
