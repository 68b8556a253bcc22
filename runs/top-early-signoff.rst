Early sign-off of the top
=========================

The sign-off command's early checks ran on the synthesized netlist of the
top in its three modes, and again on the placed DEF, where the taps are
judged too. The tile's abstract and its SS and FF views came from the tile
build; its typical view, which the command needs for the TT corner, was
written for these runs from the same tile database by the tile's view
script, outside the tile build, and named by ``-D tile_views``.

::

   PASS  lock         2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
         note: timed by set_max_delay alone, with no port budget: arst_n, rst_n, trst_n
   PASS  sdc          30 of 30 items passed
   figures: timed_endpoints=31877 exceptions=14 excepted_endpoints=114 max_delays_ns=0.943
   SIGNOFF PARTIAL jlte_top (not signed off): 4 passed

On the placed DEF the placement item passed as well (taps judged by the
rows and all 38,642 cells of that placement), for 5 passed.

The first runs failed on ports that no budget covered: aclk_phase, the
scan ports, the shift mode's functional ports, and every port's driver and
load. The sign-off configuration now gives each of them a budget, and
refuses a port delay of 0, so the scan ports and resets carry a nominal
50 ps. Without the tile's typical view the same command stops with
``corner TT: there is no file build/jlte_tile/views/jlte_tile_TT.lib``;
the tile build writes only SS and FF views so far.
