Top clock tree: the early registers and the divider's trunk tap
===============================================================

The clock report of run ``top-signoff-fourth`` gave the top a clk skew of
232 ps at SS, from registers some 200 ps before the 403 ps mean. A list of
every clk register by latency on that routed database showed that one
register alone lies early: the divider flop ``u_clkdiv.divide``, at 200 ps.
The next is at 391 ps, and the 7,860 others spread over 29 ps. The flop is
meant to be early, since the tree stage moves it up the clk trunk so that
aclk's registers, which follow its clock-to-output, the clock mux and the
aclk tree, come out at clk's mean.

The figures before come from the new report run on the routed database of
``top-signoff-fourth``, those after from the routed database of
``jlte_top.spine``. The tiles' figures add the insertion delay of their
timing views and stay within the 47 ps limit.

The report now prints the divider on its own line and holds aclk's mean to
the tiles' limit of 47 ps from the clk mean. On the old database aclk was
+69 ps late at SS, which was a miss. The cause was in the tap choice: its
target counted from the flop's own arrival, so the wire from the trunk to
the flop's buffer was subtracted again in each round, and the tap settled
about one wire delay too late (+63 ps after the tree). The target now counts
from the driver of the buffer's present net.

.. table:: Clock report, own script, before and after

   ===========================  ======================  ==================
   Figure                       top-signoff-fourth      jlte_top.spine
   ===========================  ======================  ==================
   clk skew, SS, all            232.2 ps                19.6 ps
   clk skew, SS, divider aside  28.9 ps                 19.6 ps
   clk insertion mean, SS       406.4 ps                391.2 ps
   aclk from the clk mean, SS   +69.2 ps (miss)         +14.2 ps
   aclk from the clk mean, FF   +27.1 ps                -11.2 ps
   tiles from the clk mean, SS  +9.6 to +22.7 ps        +18.9 to +27.7 ps
   ===========================  ======================  ==================

A tree-stage trial on the old placement isolated the tap change: aclk came
+10.4 ps after clk instead of +63.2 ps, setup after the tree rose from
+30.8 to +42.1 ps, and repair inserted 518 buffers instead of 708.
