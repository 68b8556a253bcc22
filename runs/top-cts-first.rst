Top clock trees: SRAM leaves, the divider and the port budgets
==============================================================

The clock trees were built on the placed top (36,283 cells, eight tiles and
four SRAMs) for ``clk``, ``aclk`` below the divider's clock mux and ``tck``.
The builder balances the tiles' clock pins against the insertion delay that
the tile's timing view gives (192 to 249 ps at SS), so the tile pins are
clocked some 200 ps before the top's registers. The stage times functional,
shift and MBIST mode at SS and FF.

First trees
-----------

The first tree clocked the SRAMs on the tiles' early macro tree, so the four
SRAM pins had been taken off the clock before the tree and joined to the
leaf net of the nearest register. The SRAM's clock pin loads a leaf as much
as 25 registers do, and the shared leaf then gave 75 ps of slew at its
registers. Each SRAM now gets a leaf buffer of its own beside that of its
nearest register, and lands 5 to 10 ps from the mean.

The builder clocked the divider flop at a leaf, so ``aclk`` came its
clock-to-output, the mux and the ``aclk`` tree after ``clk``:

::

   clk   slow registers  7867  latency  409.7  420.0  436.8
   aclk  slow registers   744  latency  731.1  737.2  742.9
   [INFO RSZ-0032] Inserted 3215 hold buffers.

Hold repair padded every path from ``clk`` into ``aclk`` by about 320 ps.
The flop is now moved up the ``clk`` tree to the trunk net whose arrival
brings the mean of ``aclk``'s registers nearest that of ``clk``'s, behind a
buffer of its own that keeps its clock slew sharp at the end of the trunk
wire. On the final revision ``aclk`` came 300 ps after ``clk`` from the
builder and 51 ps after the move, and the one path from the divider to
``aclk_phase`` takes a few hold buffers.

Port budgets after the tree
---------------------------

The budgets count from the mean arrival of the registers once the tree is
built, through reference pins. Read a second time in one session, the
constraints lost those reference pins in the router: outputs were timed
against a clock arriving at 0 and missed by 337 ps, inputs gained the same.
Repair on that reading ended at -179 ps of setup with 8,059 hold buffers. The stage therefore runs
in two sessions: the first builds and saves the trees, the second reads the
constraints with the trees built and repairs.

Hold repair
-----------

Left to keep slack in hand at every end, hold repair at global route put
3,533 buffers on a design where 45 ends missed the margin. It now pads only
the ends that miss: 10 ps after the tree, 4 ps on global and extracted
routes.

.. table:: Top clock stage before and after

   ==========================  =========  ================  =========
   Figure                      Placement  Tree, unrepaired  Final
   ==========================  =========  ================  =========
   Setup WNS, SS (ps)          +55.1      +5.7              +16.3
   Hold WNS, all scenes (ps)   +28.0      -164.9            +10.0
   Hold buffers                0          0                 2,001
   Cells placed                36,283                       38,435
   Cell area (um2)             5,581.7                      5,815.4
   aclk after clk, SS (ps)     ideal      +51               +51
   ==========================  =========  ================  =========

The placement column is timed with ideal clocks, and the figures of all
columns are from the RTL revision with the pipelined histogram sum; the
runs that found the causes above were made on the revision before it. The
worst unrepaired hold end is the divider's path to ``aclk_phase``. The
clock report (``make BLOCK=jlte_top top-clock-report``) measured the final
routed top: ``clk`` registers at 402.6 ps mean (SS), port registers within
11.7 ps of it, the tiles 6 to 20 ps and the SRAMs 5 to 10 ps after it, and
``aclk``'s port registers within 7.2 ps of their mean. Sign-off's clock
check read a port skew of 11.3 ps against its 47.2 ps and 26.8 ps of clock
pin slew at TT against 60.
