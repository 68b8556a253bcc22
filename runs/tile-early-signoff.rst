Early sign-off of the placed tile
=================================

The sign-off command's early checks ran on the placed DEF of the tile in
both modes:

::

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          20 of 20 items passed
   figures: timed_endpoints=39491 exceptions=3 excepted_endpoints=0
   SIGNOFF PARTIAL jlte_tile (not signed off): 5 passed

The three exceptions are the case analysis of test mode and scan enable in
functional mode and of test mode in shift mode. Slack, clocks and
electrical limits are judged only by a whole run on the routed tile.
